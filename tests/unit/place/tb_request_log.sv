module tb_request_log;
  import rrs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = !clk;

  // translation request and response ports; the data side stays idle
  logic        xq_valid = 1'b0, xq_ready;
  logic [11:0] xq_tag = '0;
  logic        xreq_valid, xreq_ready = 1'b1;
  logic [11:0] xreq_tag;
  logic [19:0] xreq_vpn;
  logic        xrsp_done = 1'b0;
  logic [11:0] xrsp_tag = '0;
  logic        sdram_replay = 1'b0;
  logic        dq_ready, dreq_valid, cr_ready, hw_valid, rp_valid, free_valid, oc_valid;
  logic        rb_ack, rb_err;
  logic [1:0]  pb_ready;

  rrs_host_mux mux (
    .clk          (clk),
    .rst_n        (rst_n),
    .pb_valid     ('0),
    .pb_ready     (pb_ready),
    .pb_addr      ('0),
    .pb_data      ('0),
    .pb_mask      ('0),
    .pb_last      ('0),
    .pb_pkt       ('0),
    .pb_pkt_last  ('0),
    .pb_mid       ('0),
    .pb_derr      ('0),
    .pb_cell      ('0),
    .pb_word      ('0),
    .pb_offset    ('0),
    .pb_next_cell ('0),
    .cr_valid     (1'b0),
    .cr_ready     (cr_ready),
    .cr_data      ('0),
    .cr_addr      ('0),
    .hw_valid     (hw_valid),
    .hw_ready     (1'b1),
    .hw_addr      (),
    .hw_data      (),
    .hw_mask      (),
    .hw_last      (),
    .hw_ack       (1'b0),
    .sdram_replay (sdram_replay),
    .dq_valid     (1'b0),
    .dq_ready     (dq_ready),
    .dq_qp        ('0),
    .dq_group     ('0),
    .dq_addr      ('0),
    .dq_tag       ('0),
    .xq_valid     (xq_valid),
    .xq_ready     (xq_ready),
    .xq_tag       (xq_tag),
    .xq_qp        (8'd1),
    .xq_dir       (27'd0),
    .xq_vpn       (20'(xq_tag)),
    .dreq_valid   (dreq_valid),
    .dreq_ready   (1'b1),
    .dreq_qp      (),
    .dreq_group   (),
    .dreq_addr    (),
    .dreq_tag     (),
    .xreq_valid   (xreq_valid),
    .xreq_ready   (xreq_ready),
    .xreq_tag     (xreq_tag),
    .xreq_qp      (),
    .xreq_dir     (),
    .xreq_vpn     (xreq_vpn),
    .drsp_done    (1'b0),
    .drsp_tag     ('0),
    .xrsp_done    (xrsp_done),
    .xrsp_tag     (xrsp_tag),
    .rp_valid     (rp_valid),
    .rp_ready     (1'b1),
    .rp_cell      (),
    .rp_word      (),
    .rp_rsp_valid (1'b0),
    .rp_rsp_data  ('0),
    .free_valid   (free_valid),
    .free_ready   (1'b1),
    .free_pkt     (),
    .oc_valid     (oc_valid),
    .oc_ready     (1'b1),
    .oc_mid       (),
    .oc_code      (),
    .rb_req       (1'b0),
    .rb_we        (1'b0),
    .rb_addr      ('0),
    .rb_wdata     ('0),
    .rb_ack       (rb_ack),
    .rb_rdata     (),
    .rb_err       (rb_err)
  );

  int tests_passed = 0, tests_failed = 0, errors = 0;

  function automatic void fail(string what);
    $display("error at %0t: %s", $time, what);
    errors++;
  endfunction

  // every tag that the translation cache can send: fills by set and way,
  // bypasses by page and packet, and the four prefetch-table entries, each
  // with a set of its own, since an entry has one request open at a time
  int all_tags [$];

  initial begin
    for (int t = 0; t < 1024; t++)
      all_tags.push_back(t);
    for (int page = 0; page < 2; page++)
      for (int p = 0; p < CELLS; p++)
        all_tags.push_back(2048 + page * 1024 + p);
    for (int entry = 0; entry < 4; entry++)
      all_tags.push_back(1024 + (17 + 50 * entry) * 4 + entry);
  end

  // requests offered, sent and open; a replay may send an open one again
  int  offer [$];
  bit  open_tags [int];
  int  resent [int];
  bit  replay_window = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (xreq_valid && xreq_ready) begin
        int t;
        t = int'(xreq_tag);
        if (xreq_vpn != 20'(xreq_tag))
          fail($sformatf("tag %h sent with the fields of another request", xreq_tag));
        if (replay_window) begin
          if (!open_tags.exists(t))
            fail($sformatf("replay sent tag %h, which is answered", xreq_tag));
          resent[t] = resent.exists(t) ? resent[t] + 1 : 1;
        end else if (open_tags.exists(t)) begin
          fail($sformatf("tag %h sent while open", xreq_tag));
        end else begin
          open_tags[t] = 1'b1;
        end
      end

      if (xq_valid && xq_ready)
        void'(offer.pop_front());
      xq_valid <= offer.size() > 0;
      if (offer.size() > 0)
        xq_tag <= 12'(offer[0]);
    end
  end

  task automatic run_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic answer(int t);
    @(negedge clk);
    xrsp_done = 1'b1;
    xrsp_tag  = 12'(t);
    @(negedge clk);
    xrsp_done = 1'b0;
    open_tags.delete(t);
  endtask

  task automatic wait_sent();
    int guard;
    guard = 0;
    while ((offer.size() > 0 || xq_valid) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 100000)
      fail("requests not taken");
    run_cycles(4);
  endtask

  // answers the open tags in random order, with idle cycles between, so
  // that the log head moves
  task automatic answer_open(int keep = 0);
    int tags [$];
    foreach (open_tags[t])
      tags.push_back(t);
    tags.shuffle();
    while (tags.size() > keep) begin
      answer(tags.pop_front());
      if ($urandom % 4 == 0)
        run_cycles($urandom % 4);
    end
    run_cycles(20);
  endtask

  // a replay must send every open tag once and nothing else
  task automatic replay_check(string name);
    @(negedge clk);
    resent.delete();
    replay_window = 1'b1;
    sdram_replay = 1'b1;
    @(negedge clk);
    sdram_replay = 1'b0;
    run_cycles(3000);
    replay_window = 1'b0;
    foreach (open_tags[t])
      if (!resent.exists(t))
        fail($sformatf("%s: open tag %h not sent again", name, t));
      else if (resent[t] != 1)
        fail($sformatf("%s: open tag %h sent %0d times", name, t, resent[t]));
  endtask

  task automatic begin_test();
    errors = 0;
  endtask

  task automatic end_test(string name);
    if (errors == 0) begin
      $display("pass %s", name);
      tests_passed++;
    end else begin
      $display("FAIL %s (%0d errors)", name, errors);
      tests_failed++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    run_cycles(200);

    // page 1 of each packet from 448 up, open together with page 0 of the
    // packet whose row its reversed number names, and some fills
    begin_test();
    for (int p = 448; p < CELLS; p++) begin
      offer.push_back(2048 + 1024 + p);
      offer.push_back(2048 + 1023 - p);
    end
    for (int k = 0; k < 100; k++)
      offer.push_back(k * 10);
    wait_sent();
    answer_open();
    replay_check("spilled and reversed rows");
    end_test("spilled and reversed rows");

    // half of a random set left open over a replay
    begin_test();
    all_tags.shuffle();
    for (int k = 0; k < 400; k++)
      offer.push_back(all_tags[k]);
    wait_sent();
    answer_open(200);
    replay_check("open half");
    answer_open();
    replay_check("none open");
    end_test("half open over a replay");

    // every tag, in random order, with a bounded number open
    begin_test();
    for (int round = 0; round < 3; round++) begin
      all_tags.shuffle();
      foreach (all_tags[k]) begin
        offer.push_back(all_tags[k]);
        if (offer.size() > 8)
          wait_sent();
        if (open_tags.size() > 300)
          answer_open(150);
      end
      wait_sent();
      answer_open();
    end
    replay_check("all answered");
    end_test("every tag, three rounds");

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("time-out");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
