`timescale 1ns / 1fs

module tb_mac_loop #(
  parameter int PPM = 100
);

  typedef byte unsigned bytes_t[$];

  // clocks: the PHY receive clock runs PPM off clk_tx
  localparam real TX_HALF  = 4.0;
  localparam real RX_HALF  = 4.0 / (1.0 + PPM * 1.0e-6);
  localparam real PHY_SKEW = 2.0;

  logic clk = 1'b0, clk_tx = 1'b0, phy_clk = 1'b0;
  always #10 clk = ~clk;
  always #(TX_HALF) clk_tx = ~clk_tx;
  initial begin
    #1.3;
    forever #(RX_HALF) phy_clk = ~phy_clk;
  end

  logic rst_n = 1'b0, tx_rst_n = 1'b0, rx_rst_n = 1'b0;

  // core side source
  logic        ackf_valid, ackf_ready, ackf_sof, ackf_eof;
  logic [31:0] ackf_data;
  logic [1:0]  ackf_bytes;

  // transmit path
  logic        mac_valid, mac_ready, mac_sof, mac_eof;
  logic [31:0] mac_data;
  logic [1:0]  mac_bytes;
  logic [7:0]  gmii_txd;
  logic        gmii_tx_en, gmii_tx_er;
  logic        txc_pin, tx_ctl_pin;
  logic [3:0]  txd_pin;
  logic [31:0] tx_full_drops;

  rrs_speed_bridge_tx bridge_tx (
    .clk(clk), .rst_n(rst_n),
    .ackf_valid(ackf_valid), .ackf_ready(ackf_ready), .ackf_data(ackf_data),
    .ackf_sof(ackf_sof), .ackf_eof(ackf_eof), .ackf_bytes(ackf_bytes),
    .clk_tx(clk_tx), .tx_rst_n(tx_rst_n),
    .out_valid(mac_valid), .out_ready(mac_ready), .out_data(mac_data),
    .out_sof(mac_sof), .out_eof(mac_eof), .out_bytes(mac_bytes),
    .full_drops(tx_full_drops)
  );

  rrs_mac_tx mac_tx (
    .clk_tx(clk_tx), .rst_n(tx_rst_n),
    .in_valid(mac_valid), .in_ready(mac_ready), .in_data(mac_data), .in_sof(mac_sof),
    .in_eof(mac_eof), .in_bytes(mac_bytes),
    .txd(gmii_txd), .tx_en(gmii_tx_en), .tx_er(gmii_tx_er)
  );

  rrs_rgmii_tx rgmii_tx (
    .clk_tx(clk_tx), .txd(gmii_txd), .tx_en(gmii_tx_en), .tx_er(gmii_tx_er),
    .txc_pin(txc_pin), .txd_pin(txd_pin), .tx_ctl_pin(tx_ctl_pin)
  );

  // receive path
  logic        rxc_pin, rx_ctl_pin;
  logic [3:0]  rxd_pin;
  logic        rx_clk;
  logic [7:0]  gmii_rxd;
  logic        gmii_rx_dv, gmii_rx_er;
  logic        word_valid, word_sof, word_eof, word_bad;
  logic [31:0] word_data;
  logic [1:0]  word_bytes;
  logic        lane_valid, lane_ready, lane_sof, lane_eof, lane_bad;
  logic [31:0] lane_data;
  logic [1:0]  lane_bytes;
  logic [31:0] rx_full_drops, rx_reset_drops;

  rrs_rgmii_rx rgmii_rx (
    .rxc(rxc_pin), .rxd_pin(rxd_pin), .rx_ctl_pin(rx_ctl_pin),
    .rx_clk(rx_clk), .rxd(gmii_rxd), .rx_dv(gmii_rx_dv), .rx_er(gmii_rx_er)
  );

  rrs_mac_rx mac_rx (
    .rx_clk(rx_clk), .rst_n(rx_rst_n),
    .rxd(gmii_rxd), .rx_dv(gmii_rx_dv), .rx_er(gmii_rx_er),
    .out_valid(word_valid), .out_data(word_data), .out_sof(word_sof), .out_eof(word_eof),
    .out_bytes(word_bytes), .out_bad(word_bad)
  );

  rrs_speed_bridge_rx bridge_rx (
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
    .in_valid(word_valid), .in_data(word_data), .in_sof(word_sof), .in_eof(word_eof),
    .in_bytes(word_bytes), .in_bad(word_bad),
    .clk(clk), .rst_n(rst_n), .core_rst_n(1'b1),
    .lane_valid(lane_valid), .lane_ready(lane_ready), .lane_data(lane_data),
    .lane_sof(lane_sof), .lane_eof(lane_eof), .lane_bytes(lane_bytes), .lane_bad(lane_bad),
    .full_drops(rx_full_drops), .reset_drops(rx_reset_drops)
  );

  int errors, case_errors, passed, failed;

  function automatic void fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
    case_errors++;
  endfunction

  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[i][b]) ? 32'hedb88320 : 32'h0);
    return ~crc;
  endfunction

  // PHY transmit side: samples TXD two nanoseconds after each TXC edge,
  // which is what its internal delay does
  typedef struct {
    bytes_t octets;
    bit     error;
  } wire_frame_t;

  wire_frame_t tx_frames [$];
  bytes_t      tx_bytes;
  bit          tx_active, tx_error;
  logic [3:0]  low_nibble;
  logic        enable_rise;
  int          idle_bytes;
  int          gap_violations;
  int          gap_longest;
  int          frames_on_pins;

  always @(posedge txc_pin) begin
    #(PHY_SKEW);
    low_nibble  = txd_pin;
    enable_rise = tx_ctl_pin;
  end

  always @(negedge txc_pin) begin
    #(PHY_SKEW);
    if (enable_rise) begin
      if (!tx_active && idle_bytes < 12)
        gap_violations++;
      if (!tx_active) begin
        frames_on_pins++;
        if (idle_bytes > gap_longest)
          gap_longest = idle_bytes;
      end
      tx_active = 1;
      tx_bytes.push_back({txd_pin, low_nibble});
      if (enable_rise ^ tx_ctl_pin)
        tx_error = 1;
      idle_bytes = 0;
    end else begin
      if (tx_active) begin
        automatic wire_frame_t w;
        w.octets = tx_bytes;
        w.error = tx_error;
        tx_frames.push_back(w);
        tx_bytes = {};
        tx_error = 0;
      end
      tx_active = 0;
      idle_bytes++;
    end
  end

  // PHY receive side: drives RXD on its own clock and delays RXC by two
  // nanoseconds towards the FPGA
  typedef struct {
    bytes_t octets;
    int     error_at;     // byte that carries RX_ER, or -1
    int     flip_at;      // byte whose bit 0 is inverted, or -1
  } rx_job_t;

  rx_job_t rx_jobs [$];
  bit      phy_forward = 1;
  int      phy_gap = 12;

  assign #(PHY_SKEW) rxc_pin = phy_clk;

  initial begin
    rxd_pin = '0;
    rx_ctl_pin = 0;
    forever begin
      @(posedge phy_clk);
      if (phy_forward && tx_frames.size() != 0) begin
        automatic rx_job_t j;
        automatic wire_frame_t w = tx_frames.pop_front();
        j.octets = w.octets;
        j.error_at = w.error ? 8 : -1;
        j.flip_at = -1;
        rx_jobs.push_back(j);
      end
      if (rx_jobs.size() != 0) begin
        automatic rx_job_t j = rx_jobs.pop_front();
        foreach (j.octets[i]) begin
          automatic logic [7:0] value = j.octets[i];
          if (i == j.flip_at)
            value[0] = !value[0];
          rxd_pin = value[3:0];
          rx_ctl_pin = 1;
          @(negedge phy_clk);
          rxd_pin = value[7:4];
          rx_ctl_pin = !(i == j.error_at);
          @(posedge phy_clk);
        end
        rxd_pin = '0;
        rx_ctl_pin = 0;
        repeat (phy_gap - 1) @(posedge phy_clk);
      end
    end
  end

  // expected lane frames, in order
  typedef struct {
    bytes_t data;
    bit     bad;
    int     compare;      // bytes to compare, -1 for all
  } lane_frame_t;

  lane_frame_t expected [$];
  bytes_t      core_frames [$];

  // core side driver
  initial begin
    ackf_valid = 0;
    ackf_sof = 0;
    ackf_eof = 0;
    ackf_data = '0;
    ackf_bytes = '0;
    wait (rst_n && tx_rst_n);
    forever begin
      @(posedge clk);
      #1;
      while (core_frames.size() != 0) begin
        automatic bytes_t f = core_frames.pop_front();
        automatic int words = (f.size() + 3) / 4;
        for (int w = 0; w < words; w++) begin
          automatic bit ready;
          ackf_valid = 1;
          ackf_sof = (w == 0);
          ackf_eof = (w == words - 1);
          ackf_bytes = 2'(f.size() - 4 * w);
          for (int b = 0; b < 4; b++)
            ackf_data[8*b +: 8] = (4 * w + b < f.size()) ? f[4 * w + b] : 8'h00;
          do begin
            @(negedge clk);
            ready = ackf_ready;
            @(posedge clk);
            #1;
          end while (!ready);
        end
        ackf_valid = 0;
      end
    end
  end

  // lane monitor
  int     lane_ready_percent = 100;
  bytes_t lane_frame;
  int     frames_received;

  always @(posedge clk) begin
    lane_ready <= $urandom_range(99) < lane_ready_percent;
    if (lane_valid && lane_ready) begin
      if (lane_sof != (lane_frame.size() == 0))
        fail("lane sof out of place");
      for (int b = 0; b < 4; b++)
        if (!lane_eof || lane_bytes == 0 || b < lane_bytes)
          lane_frame.push_back(lane_data[8*b +: 8]);
      if (lane_eof) begin
        frames_received++;
        if (expected.size() == 0)
          fail("lane frame that was not sent");
        else begin
          automatic lane_frame_t want = expected.pop_front();
          automatic int n = (want.compare < 0) ? want.data.size() : want.compare;
          if (lane_bad != want.bad)
            fail($sformatf("frame %0d bad is %0d, expected %0d", frames_received, lane_bad, want.bad));
          if (want.compare < 0 && lane_frame.size() != want.data.size())
            fail($sformatf("frame %0d has %0d bytes, expected %0d", frames_received,
                           lane_frame.size(), want.data.size()));
          for (int i = 0; i < n && i < lane_frame.size(); i++)
            if (lane_frame[i] != want.data[i]) begin
              fail($sformatf("frame %0d byte %0d is %02x, expected %02x", frames_received, i,
                             lane_frame[i], want.data[i]));
              break;
            end
        end
        lane_frame = {};
      end
    end
  end

  // frames: the core side sends data, the lane gets it padded to 60 bytes
  function automatic bytes_t make_frame(int length, int id);
    bytes_t f;
    for (int i = 0; i < length; i++)
      f.push_back(8'((i < 4) ? (id >> (8 * (3 - i))) : (i * 29 + id * 7)));
    return f;
  endfunction

  task automatic send_frame(bytes_t f, bit bad = 0, int compare = -1);
    lane_frame_t e;
    e.data = f;
    while (e.data.size() < 60)
      e.data.push_back(8'h00);
    e.bad = bad;
    e.compare = compare;
    expected.push_back(e);
    core_frames.push_back(f);
  endtask

  // a frame that the PHY puts on the receive pins itself
  task automatic inject(bytes_t f, int error_at = -1, int flip_at = -1, bit bad = 1,
                        bit expect_frame = 1);
    rx_job_t j;
    logic [31:0] fcs = crc32(f);
    lane_frame_t e;
    j.octets = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hd5};
    j.octets = {j.octets, f, fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]};
    j.error_at = (error_at < 0) ? -1 : error_at + 8;
    j.flip_at = (flip_at < 0) ? -1 : flip_at + 8;
    e.data = f;
    if (flip_at >= 0)
      e.data[flip_at][0] = !e.data[flip_at][0];
    e.bad = bad;
    e.compare = (f.size() > 1514) ? 1514 : -1;
    if (expect_frame)
      expected.push_back(e);
    rx_jobs.push_back(j);
  endtask

  task automatic drain(int limit = 400000);
    int timeout = 0;
    while ((expected.size() != 0 || core_frames.size() != 0 || rx_jobs.size() != 0
            || tx_frames.size() != 0) && timeout < limit) begin
      @(posedge clk);
      timeout++;
    end
    repeat (200) @(posedge clk);
    if (timeout >= limit)
      fail($sformatf("time-out with %0d frames expected", expected.size()));
  endtask

  task automatic finish_case(string name);
    drain();
    if (rx_full_drops != 0 || rx_reset_drops != 0 || tx_full_drops != 0)
      fail("frames dropped in a bridge");
    if (gap_violations != 0)
      fail($sformatf("%0d inter-frame gaps under 12 bytes", gap_violations));
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, case_errors);
    end
    case_errors = 0;
  endtask

  initial begin
    errors = 0;
    case_errors = 0;
    passed = 0;
    failed = 0;
    idle_bytes = 100;
    #200;
    rst_n = 1;
    tx_rst_n = 1;
    rx_rst_n = 1;
    repeat (10) @(posedge clk);

    // lengths around the pad and word boundaries
    begin
      automatic int lengths[] = '{1, 2, 3, 4, 5, 59, 60, 61, 62, 63, 64, 65, 122, 123, 500, 1024,
                                  1511, 1512, 1513, 1514};
      foreach (lengths[i])
        send_frame(make_frame(lengths[i], i));
      finish_case($sformatf("loopback at %0d ppm, frame lengths 1 to 1514", PPM));
    end

    // the octets format of one frame, byte for byte
    begin
      automatic bytes_t f = make_frame(70, 77);
      automatic logic [31:0] fcs = crc32(f);
      automatic bytes_t want = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hd5};
      want = {want, f, fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]};
      phy_forward = 0;
      send_frame(f);
      wait (tx_frames.size() != 0);
      if (tx_frames[0].octets != want)
        fail("transmitted bytes differ from preamble, frame and FCS");
      if (tx_frames[0].error)
        fail("TX_ER on a good frame");
      phy_forward = 1;
      finish_case("preamble, SFD and FCS on the transmit pins");
    end

    // the pad of a short frame is part of the FCS
    begin
      automatic bytes_t f = make_frame(20, 5);
      automatic bytes_t padded = f;
      automatic logic [31:0] fcs;
      while (padded.size() < 60)
        padded.push_back(8'h00);
      fcs = crc32(padded);
      phy_forward = 0;
      send_frame(f);
      wait (tx_frames.size() != 0);
      if (tx_frames[0].octets.size() != 72 || tx_frames[0].octets[68] != fcs[7:0]
          || tx_frames[0].octets[71] != fcs[31:24])
        fail("short frame not padded to 60 bytes before the FCS");
      phy_forward = 1;
      finish_case("pad to 60 bytes");
    end

    // receive errors put on the pins by the PHY
    inject(make_frame(100, 1), -1, 40);
    inject(make_frame(100, 2), 30, -1);
    inject(make_frame(59, 3));
    inject(make_frame(40, 4));
    inject(make_frame(60, 5), -1, -1, 0);
    inject(make_frame(1514, 6), -1, -1, 0);
    inject(make_frame(1515, 7));
    inject(make_frame(1518, 7));
    inject(make_frame(1700, 8));
    inject(make_frame(100, 9), -1, 99);
    inject(make_frame(3, 10), -1, -1, 1, 1);
    finish_case("FCS error, RX_ER, runt, oversize and 1,518-byte frames");

    // a port reset inside a frame: the bridge closes the cut frame with one
    // bad word, and the rest of the frame, all preamble and SFD bytes, is
    // not taken for a new one
    begin
      automatic bytes_t f = make_frame(1400, 11);
      automatic lane_frame_t cut;
      for (int i = 200; i < 1400; i++)
        f[i] = (i % 8 == 7) ? 8'hd5 : 8'h55;
      cut.data = {};
      cut.bad = 1;
      cut.compare = 0;
      expected.push_back(cut);
      inject(f, -1, -1, 1, 0);
      wait (rx_ctl_pin);
      repeat (250) @(posedge phy_clk);
      rx_rst_n = 0;
      repeat (250) @(posedge phy_clk);
      rx_rst_n = 1;
      inject(make_frame(100, 12), -1, -1, 0);
      finish_case("port reset inside a frame, one bad frame and the next one good");
    end

    // back-to-back frames with lane stalls
    lane_ready_percent = 80;
    for (int i = 0; i < 300; i++)
      send_frame(make_frame($urandom_range(1, 1514), 1000 + i));
    finish_case("300 random frames, lane ready 80%");

    // minimum frames at line rate through both MACs
    lane_ready_percent = 100;
    for (int i = 0; i < 400; i++)
      send_frame(make_frame(60, 2000 + i));
    wait (frames_on_pins > 0 && tx_active);
    gap_longest = 0;
    begin
      automatic int first = frames_on_pins;
      wait (frames_on_pins == first + 399);
    end
    if (gap_longest != 12)
      fail($sformatf("longest gap between minimum frames %0d bytes, expected 12", gap_longest));
    finish_case("400 minimum frames back to back at line rate");

    $display("%0d frames received", frames_received);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR: simulation time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
