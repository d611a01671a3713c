`timescale 1ns / 1ps

// The lists are queues of plain types, one per field, because Icarus takes
// neither queues of structs or class handles nor a case on strings.
package case_files_pkg;

  localparam int FRAME_BYTES_MAX = 1 << 21;

  localparam int ACTION_WRITE         = 0;
  localparam int ACTION_RESET         = 1;
  localparam int ACTION_CHECKED_WRITE = 2;
  localparam int ACTION_READ          = 3;
  localparam int ACTION_READ_AT_LEAST = 4;
  localparam int ACTION_POLL          = 5;
  localparam int ACTION_MARK          = 6;
  localparam int ACTION_DIFFERENCE    = 7;

  // stimulus
  realtime     run_end;
  int          frame_byte_count;
  logic [7:0]  frame_bytes [FRAME_BYTES_MAX];
  logic [47:0] local_mac, peer_mac;
  logic [31:0] local_ip, peer_ip;
  int          udp_port;
  logic [31:0] zero_addr [$];
  logic [31:0] zero_length [$];
  logic [31:0] load_addr [$];
  logic [63:0] load_data [$];
  logic [31:0] config_addr [$];
  logic [31:0] config_value [$];
  logic [31:0] start_addr [$];
  logic [31:0] start_value [$];
  logic [31:0] restore_addr [$];
  logic [31:0] restore_value [$];

  // frames
  int      frame_port [$];
  realtime frame_at [$];
  bit      frame_bad [$];
  int      frame_length [$];
  int      frame_offset [$];

  // timed actions, each reset with the lines that follow it
  int          action_kind [$];
  realtime     action_at [$];
  logic [31:0] action_addr [$];
  logic [31:0] action_value [$];
  int          action_hold [$];
  int          action_restore_first [$];
  int          action_restore_count [$];
  int          action_edge_port [$];
  int          action_edge_length [$];
  int          action_edge_offset [$];
  bit          action_has_probe [$];
  logic [31:0] action_probe_addr [$];
  logic [63:0] action_probe_data [$];
  logic [31:0] action_mask [$];
  logic [7:0]  action_status [$];
  string       action_name [$];
  realtime     action_within [$];
  int          action_slot [$];
  logic [31:0] action_upper [$];
  int          action_order [$];

  // phy in-band status over time, and the management interface
  int          status_port [$];
  realtime     status_at [$];
  logic [3:0]  status_value [$];
  int          extension_port [$];
  realtime     extension_at [$];
  int          extension_cycles [$];
  int          mdio_preset_phy [$];
  int          mdio_preset_register [$];
  logic [15:0] mdio_preset_value [$];
  int          expected_mdio_op [$];
  int          expected_mdio_phy [$];
  int          expected_mdio_register [$];
  logic [15:0] expected_mdio_data [$];

  // qps whose producer the host keeps a number of messages ahead of their
  // records, writing it at most once in follow_every_us
  int          follow_qp [$];
  int          follow_ahead [$];
  int          follow_count [$];
  logic [15:0] follow_start [$];
  logic [31:0] follow_addr [$];
  int          follow_every_us [$];

  // expectations
  logic [31:0]  cq_base;
  int           cq_log2;
  int           cq_total;
  int           record_qp [$];
  logic [127:0] record_data [$];
  logic [31:0]  block_addr [$];
  logic [511:0] block_data [$];
  logic [63:0]  block_mask [$];

  // qps whose outcomes are left open: a record is placed in full (record_data)
  // or a wait loss (record_other), and a block holds its data or what it held
  // before the run (block_other)
  bit           record_open [$];
  logic [127:0] record_other [$];
  bit           block_open [$];
  logic [511:0] block_other [$];
  int           open_placed_base = -1;
  int           open_wait_base = -1;
  int           placed_qp [$];
  int           placed_qp_count [$];
  logic [31:0]  counter_addr [$];
  logic [31:0]  counter_value [$];
  string        counter_name [$];
  bit           acks_expected [4];
  realtime      led_time [$];
  int           led_index [$];
  bit           led_value [$];
  bit           ack_accounting = 1'b0;

  function automatic int open_lines(input string dir, input string name);
    int fd;
    fd = $fopen({dir, "/", name}, "r");
    if (fd == 0)
      $display("cannot open %s/%s", dir, name);
    return fd;
  endfunction

  function automatic void add_action(input int kind, input longint at);
    action_kind.push_back(kind);
    action_at.push_back(realtime'(at));
    action_addr.push_back('0);
    action_value.push_back('0);
    action_hold.push_back(0);
    action_restore_first.push_back(0);
    action_restore_count.push_back(0);
    action_edge_port.push_back(-1);
    action_edge_length.push_back(0);
    action_edge_offset.push_back(0);
    action_has_probe.push_back(1'b0);
    action_probe_addr.push_back('0);
    action_probe_data.push_back('0);
    action_mask.push_back('1);
    action_status.push_back(8'h00);
    action_name.push_back("");
    action_within.push_back(0.0);
    action_slot.push_back(-1);
    action_upper.push_back('0);
  endfunction

  function automatic bit load_stimulus(input string dir);
    int fd, fields, last;
    string line, keyword, name;
    longint a, b, c, d, e;
    logic [63:0] wide;
    fd = open_lines(dir, "stimulus.txt");
    if (fd == 0)
      return 0;
    run_end = -1.0;
    frame_byte_count = -1;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%s", keyword) != 1)
        continue;

      // fields
      if (keyword == "frame_bytes" || keyword == "end")
        fields = $sscanf(line, "%s %d", keyword, a) - 1;
      else if (keyword == "ack_header")
        fields = $sscanf(line, "%s %h %h %h %h %d", keyword, a, b, c, d, e) - 5;
      else if (keyword == "zero" || keyword == "config" || keyword == "start" || keyword == "restore")
        fields = $sscanf(line, "%s %h %h", keyword, a, b) - 2;
      else if (keyword == "load" || keyword == "probe_tx")
        fields = $sscanf(line, "%s %h %h", keyword, a, wide) - 2;
      else if (keyword == "frame")
        fields = $sscanf(line, "%s %d %d %d %d %d", keyword, a, b, c, d, e) - 5;
      else if (keyword == "write")
        fields = $sscanf(line, "%s %d %h %h", keyword, a, b, c) - 3;
      else if (keyword == "reset")
        fields = $sscanf(line, "%s %d %h %d", keyword, a, b, c) - 3;
      else if (keyword == "edge_ack")
        fields = $sscanf(line, "%s %d %d %d", keyword, a, b, c) - 3;
      else if (keyword == "reg_write")
        fields = $sscanf(line, "%s %d %h %h %h %s", keyword, a, b, c, d, name) - 5;
      else if (keyword == "reg_read" || keyword == "reg_read_min")
        fields = $sscanf(line, "%s %d %h %h %h %h %s", keyword, a, b, c, d, e, name) - 6;
      else
        fields = 0;
      if (fields != 1) begin
        $display("stimulus.txt: cannot read: %s", line);
        $fclose(fd);
        return 0;
      end

      // lines that belong to the reset before them
      if (keyword == "restore" || keyword == "edge_ack" || keyword == "probe_tx") begin
        last = action_kind.size() - 1;
        if (last < 0 || action_kind[last] != ACTION_RESET) begin
          $display("stimulus.txt: %s without a reset before it", keyword);
          $fclose(fd);
          return 0;
        end
        if (keyword == "restore") begin
          restore_addr.push_back(a[31:0]);
          restore_value.push_back(b[31:0]);
          action_restore_count[last]++;
        end else if (keyword == "edge_ack") begin
          action_edge_port[last] = int'(a);
          action_edge_length[last] = int'(b);
          action_edge_offset[last] = int'(c);
        end else begin
          action_has_probe[last] = 1'b1;
          action_probe_addr[last] = a[31:0];
          action_probe_data[last] = wide;
        end
        continue;
      end

      // timed actions
      if (keyword == "write" || keyword == "reset" || keyword == "reg_write" || keyword == "reg_read" ||
          keyword == "reg_read_min") begin
        add_action(keyword == "write" ? ACTION_WRITE : keyword == "reset" ? ACTION_RESET :
                   keyword == "reg_write" ? ACTION_CHECKED_WRITE :
                   keyword == "reg_read" ? ACTION_READ : ACTION_READ_AT_LEAST, a);
        last = action_kind.size() - 1;
        if (keyword == "reset") begin
          action_value[last] = b[31:0];
          action_hold[last] = int'(c);
          action_restore_first[last] = restore_addr.size();
        end else begin
          action_addr[last] = b[31:0];
          action_value[last] = c[31:0];
        end
        if (keyword == "reg_write") begin
          action_status[last] = d[7:0];
          action_name[last] = name;
        end else if (keyword == "reg_read" || keyword == "reg_read_min") begin
          action_mask[last] = d[31:0];
          action_status[last] = e[7:0];
          action_name[last] = name;
        end
        continue;
      end

      // everything else
      if (keyword == "frame_bytes") begin
        frame_byte_count = int'(a);
      end else if (keyword == "end") begin
        run_end = realtime'(a);
      end else if (keyword == "ack_header") begin
        local_mac = a[47:0];
        peer_mac = b[47:0];
        local_ip = c[31:0];
        peer_ip = d[31:0];
        udp_port = int'(e);
      end else if (keyword == "zero") begin
        zero_addr.push_back(a[31:0]);
        zero_length.push_back(b[31:0]);
      end else if (keyword == "load") begin
        load_addr.push_back(a[31:0]);
        load_data.push_back(wide);
      end else if (keyword == "config") begin
        config_addr.push_back(a[31:0]);
        config_value.push_back(b[31:0]);
      end else if (keyword == "start") begin
        start_addr.push_back(a[31:0]);
        start_value.push_back(b[31:0]);
      end else begin
        if (a < 0 || a > 3 || e + d > FRAME_BYTES_MAX) begin
          $display("stimulus.txt: bad frame: %s", line);
          $fclose(fd);
          return 0;
        end
        frame_port.push_back(int'(a));
        frame_at.push_back(realtime'(b));
        frame_bad.push_back(c != 0);
        frame_length.push_back(int'(d));
        frame_offset.push_back(int'(e));
      end
    end
    $fclose(fd);
    if (run_end < 0.0 || frame_byte_count < 0 || frame_byte_count > FRAME_BYTES_MAX) begin
      $display("stimulus.txt: no end or frame_bytes line");
      return 0;
    end
    return 1;
  endfunction

  function automatic bit load_expect(input string dir);
    int fd, fields;
    string line, keyword, name;
    longint a, b, c;
    logic [511:0] wide, other_wide;
    logic [127:0] record, other;
    logic [63:0] mask;
    fd = open_lines(dir, "expect.txt");
    if (fd == 0)
      return 0;
    cq_total = -1;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%s", keyword) != 1)
        continue;

      if (keyword == "cq")
        fields = $sscanf(line, "%s %h %d %d", keyword, a, b, cq_total) - 3;
      else if (keyword == "record")
        fields = $sscanf(line, "%s %d %h", keyword, a, record) - 2;
      else if (keyword == "record_either")
        fields = $sscanf(line, "%s %d %h %h", keyword, a, record, other) - 3;
      else if (keyword == "block")
        fields = $sscanf(line, "%s %h %h %h", keyword, a, wide, mask) - 3;
      else if (keyword == "block_either")
        fields = $sscanf(line, "%s %h %h %h %h", keyword, a, wide, mask, other_wide) - 4;
      else if (keyword == "open_counts" || keyword == "placed_qp")
        fields = $sscanf(line, "%s %d %d", keyword, a, b) - 2;
      else if (keyword == "counter")
        fields = $sscanf(line, "%s %h %d %s", keyword, a, b, name) - 3;
      else if (keyword == "acks")
        fields = $sscanf(line, "%s %d %d", keyword, a, b) - 2;
      else if (keyword == "led")
        fields = $sscanf(line, "%s %d %d %d", keyword, a, b, c) - 3;
      else if (keyword == "ack_accounting")
        fields = $sscanf(line, "%s %d", keyword, a) - 1;
      else
        fields = 0;
      if (fields != 1) begin
        $display("expect.txt: cannot read: %s", line);
        $fclose(fd);
        return 0;
      end

      if (keyword == "cq") begin
        cq_base = a[31:0];
        cq_log2 = int'(b);
      end else if (keyword == "record" || keyword == "record_either") begin
        record_qp.push_back(int'(a));
        record_data.push_back(record);
        record_open.push_back(keyword == "record_either");
        record_other.push_back(keyword == "record_either" ? other : record);
      end else if (keyword == "block" || keyword == "block_either") begin
        block_addr.push_back(a[31:0]);
        block_data.push_back(wide);
        block_mask.push_back(mask);
        block_open.push_back(keyword == "block_either");
        block_other.push_back(keyword == "block_either" ? other_wide : wide);
      end else if (keyword == "open_counts") begin
        open_placed_base = int'(a);
        open_wait_base = int'(b);
      end else if (keyword == "placed_qp") begin
        placed_qp.push_back(int'(a));
        placed_qp_count.push_back(int'(b));
      end else if (keyword == "counter") begin
        counter_addr.push_back(a[31:0]);
        counter_value.push_back(b[31:0]);
        counter_name.push_back(name);
      end else if (keyword == "acks") begin
        acks_expected[a[1:0]] = b != 0;
      end else if (keyword == "led") begin
        led_time.push_back(realtime'(a));
        led_index.push_back(int'(b));
        led_value.push_back(c != 0);
      end else begin
        ack_accounting = a != 0;
      end
    end
    $fclose(fd);
    if (cq_total < 0 || cq_log2 < 2 || cq_log2 > 23) begin
      $display("expect.txt: no valid cq line");
      return 0;
    end
    return 1;
  endfunction

  function automatic bit load_extra(input string dir);
    int fd, fields, last;
    string line, keyword, name;
    longint a, b, c, d, e, f;
    fd = open_lines(dir, "extra.txt");
    if (fd == 0)
      return 0;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%s", keyword) != 1)
        continue;

      if (keyword == "phy_status" || keyword == "mdio_register" || keyword == "phy_extension")
        fields = $sscanf(line, "%s %d %d %h", keyword, a, b, c) - 3;
      else if (keyword == "mdio_frame")
        fields = $sscanf(line, "%s %d %d %d %h", keyword, a, b, c, d) - 4;
      else if (keyword == "reg_poll")
        fields = $sscanf(line, "%s %d %h %h %h %d %s", keyword, a, b, c, d, e, name) - 6;
      else if (keyword == "reg_mark")
        fields = $sscanf(line, "%s %d %h %d %s", keyword, a, b, c, name) - 4;
      else if (keyword == "reg_difference")
        fields = $sscanf(line, "%s %d %h %d %h %h %s", keyword, a, b, c, d, e, name) - 6;
      else if (keyword == "host_follow")
        fields = $sscanf(line, "%s %d %d %d %d %h %d", keyword, a, b, c, d, e, f) - 6;
      else
        fields = 0;
      if (fields != 1) begin
        $display("extra.txt: cannot read: %s", line);
        $fclose(fd);
        return 0;
      end

      if (keyword == "phy_status") begin
        if (b < 0 || b > 3) begin
          $display("extra.txt: bad port: %s", line);
          $fclose(fd);
          return 0;
        end
        status_at.push_back(realtime'(a));
        status_port.push_back(int'(b));
        status_value.push_back(c[3:0]);
      end else if (keyword == "phy_extension") begin
        if (b < 0 || b > 3) begin
          $display("extra.txt: bad port: %s", line);
          $fclose(fd);
          return 0;
        end
        extension_at.push_back(realtime'(a));
        extension_port.push_back(int'(b));
        extension_cycles.push_back(int'(c));
      end else if (keyword == "mdio_register") begin
        mdio_preset_phy.push_back(int'(a[4:0]));
        mdio_preset_register.push_back(int'(b[4:0]));
        mdio_preset_value.push_back(c[15:0]);
      end else if (keyword == "host_follow") begin
        if (a < 0 || a > 255 || b < 1 || c < 1 || c > 32768 || f < 1) begin
          $display("extra.txt: bad follow entry: %s", line);
          $fclose(fd);
          return 0;
        end
        follow_qp.push_back(int'(a));
        follow_ahead.push_back(int'(b));
        follow_count.push_back(int'(c));
        follow_start.push_back(d[15:0]);
        follow_addr.push_back(e[31:0]);
        follow_every_us.push_back(int'(f));
      end else if (keyword == "mdio_frame") begin
        expected_mdio_op.push_back(int'(a));
        expected_mdio_phy.push_back(int'(b));
        expected_mdio_register.push_back(int'(c));
        expected_mdio_data.push_back(d[15:0]);
      end else begin
        add_action(keyword == "reg_poll" ? ACTION_POLL : keyword == "reg_mark" ? ACTION_MARK : ACTION_DIFFERENCE, a);
        last = action_kind.size() - 1;
        action_addr[last] = b[31:0];
        action_name[last] = name;
        if (keyword == "reg_poll") begin
          action_value[last] = c[31:0];
          action_mask[last] = d[31:0];
          action_within[last] = realtime'(e);
        end else begin
          action_slot[last] = int'(c);
          action_value[last] = d[31:0];
          action_upper[last] = e[31:0];
        end
      end
    end
    $fclose(fd);
    return 1;
  endfunction

  // actions in time order; a stable sort keeps the file order at equal times
  function automatic void order_actions();
    action_order = {};
    foreach (action_kind[i]) begin
      int at;
      at = action_order.size();
      while (at > 0 && action_at[action_order[at - 1]] > action_at[i])
        at--;
      action_order.insert(at, i);
    end
  endfunction

  // both files, the frame bytes, and every frame inside those bytes
  function automatic bit load_case(input string dir);
    if (!load_stimulus(dir) || !load_expect(dir) || !load_extra(dir))
      return 0;
    order_actions();
    if (frame_byte_count > 0)
      $readmemh({dir, "/frames.hex"}, frame_bytes, 0, frame_byte_count - 1);
    foreach (frame_offset[i])
      if (frame_offset[i] + frame_length[i] > frame_byte_count)
        return 0;
    foreach (action_edge_port[i])
      if (action_edge_port[i] > 3 || action_edge_offset[i] + action_edge_length[i] > frame_byte_count)
        return 0;
    return 1;
  endfunction

endpackage
