module rrs_top (
  input  logic        osc_clk,
  input  logic        reset_n,
  output logic [7:0]  led,

  input  logic [3:0]  eth_rxc,
  input  logic [3:0]  eth_rx_ctl,
  input  logic [15:0] eth_rxd,
  output logic [3:0]  eth_txc,
  output logic [3:0]  eth_tx_ctl,
  output logic [15:0] eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,

  output logic [1:0]  sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [7:0]  sdram_dqm,
  inout  wire  [63:0] sdram_dq,

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  localparam int PORTS   = 4;
  localparam int CLIENTS = 3;

  // clocks
  logic             clk_tx, clk_core, clk_sdram, pll_locked;
  logic [PORTS-1:0] rx_clk;

  assign rx_clk = eth_rxc;

  rrs_pll pll (
    .clk_osc(osc_clk),
    .clk_tx(clk_tx),
    .clk_core(clk_core),
    .clk_sdram(clk_sdram),
    .locked(pll_locked)
  );

  // resets
  logic             rst_sys_n, rst_core_n, rst_tx_n, rst_tx_power_n, rst_usb_n;
  logic [PORTS-1:0] rst_rx_n;
  logic             reset_request;
  logic [6:0]       reset_domains_q;
  logic [6:0]       reset_domains, reset_holding, reset_status, reset_held;
  logic [15:0]      reset_hold;

  logic [15:0] hold_register;
  assign reset_hold = hold_register;

  rrs_reset_ctrl #(.PORTS(PORTS)) resets (
    .clk_core(clk_core),
    .clk_tx(clk_tx),
    .clk_usb(usb_clk),
    .rx_clk(rx_clk),
    .arst_n(reset_n & pll_locked),
    .request(reset_request),
    .request_domains(reset_domains),
    .hold_cycles(reset_hold),
    .holding(reset_holding),
    .in_reset(reset_status),
    .held(reset_held),
    .rst_sys_n(rst_sys_n),
    .rst_core_n(rst_core_n),
    .rst_tx_n(rst_tx_n),
    .rst_tx_power_n(rst_tx_power_n),
    .rst_usb_n(rst_usb_n),
    .rst_rx_n(rst_rx_n)
  );

  // core
  logic [PORTS-1:0]       lane_valid, lane_ready, lane_sof, lane_eof, lane_bad;
  logic [PORTS-1:0][31:0] lane_data;
  logic [PORTS-1:0][1:0]  lane_bytes;
  logic [PORTS-1:0]       ackf_valid, ackf_ready, ackf_sof, ackf_eof;
  logic [PORTS-1:0][31:0] ackf_data;
  logic [PORTS-1:0][1:0]  ackf_bytes;
  logic                   dreq_valid, dreq_ready, drsp_valid, drsp_ready, drsp_last;
  logic [7:0]             dreq_qp;
  logic [11:0]            dreq_group;
  logic [26:0]            dreq_addr;
  logic [5:0]             dreq_tag, drsp_tag;
  logic [63:0]            drsp_data;
  logic                   xreq_valid, xreq_ready, xrsp_valid, xrsp_ready, xrsp_fault, xrsp_large;
  logic [11:0]            xreq_tag, xrsp_tag;
  logic [7:0]             xreq_qp;
  logic [26:0]            xreq_dir;
  logic [19:0]            xreq_vpn;
  logic [14:0]            xrsp_ppn;
  logic                   hw_valid, hw_ready, hw_last, hw_ack, sdram_replay;
  logic [22:0]            hw_addr;
  logic [127:0]           hw_data;
  logic [15:0]            hw_mask;
  logic                   rb_req, rb_we, rb_ack, rb_err;
  logic [19:0]            rb_addr;
  logic [31:0]            rb_wdata, rb_rdata;
  logic                   tev_valid;
  logic [7:0]             tev_code;
  logic [95:0]            tev_data;
  logic [1:0]             core_status;

  // ethernet ports: pins, MAC and the bridges to and from clk_core
  logic [PORTS-1:0] port_rx_clk;
  logic [PORTS-1:0] tx_side_rst_n;
  logic             tx_stop, usb_stop;

  // a register reset of clk_tx or clk_usb reaches its domain two or three
  // cycles after the write. The clk_core sides stop at once and ignore the
  // crossings, and they reset their ends only once the domain is seen in
  // reset, so that no register on either side is cleared while its reader runs
  assign tx_stop       = reset_held[PORTS];
  assign usb_stop      = reset_held[PORTS+2];
  assign tx_side_rst_n = {PORTS{rst_sys_n & ~reset_status[PORTS]}};

  logic [PORTS-1:0][31:0] port_full_drops, port_reset_drops;
  logic [PORTS-1:0][3:0]  port_link;
  logic [PORTS-1:0][31:0] port_frames_gray;
  logic [PORTS-1:0]       port_down;

  // a port reads as down from the cycle after its reset starts until the
  // reset is seen to have ended in rx_clk
  assign port_down = reset_holding[PORTS-1:0] | reset_status[PORTS-1:0];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [7:0]  rxd, txd;
    logic        rx_dv, rx_er, tx_en, tx_er;
    logic        mac_valid, mac_sof, mac_eof, mac_bad;
    logic [31:0] mac_data;
    logic [1:0]  mac_bytes;
    logic        out_valid, out_ready, out_sof, out_eof;
    logic [31:0] out_data;
    logic [1:0]  out_bytes;
    logic        bridge_ready;

    assign ackf_ready[p] = bridge_ready && !tx_stop;

    rrs_rgmii_rx rgmii_rx (
      .rxc(eth_rxc[p]),
      .rxd_pin(eth_rxd[4*p +: 4]),
      .rx_ctl_pin(eth_rx_ctl[p]),
      .rx_clk(port_rx_clk[p]),
      .rxd(rxd),
      .rx_dv(rx_dv),
      .rx_er(rx_er)
    );

    rrs_mac_rx mac_rx (
      .rx_clk(port_rx_clk[p]),
      .rst_n(rst_rx_n[p]),
      .rxd(rxd),
      .rx_dv(rx_dv),
      .rx_er(rx_er),
      .out_valid(mac_valid),
      .out_data(mac_data),
      .out_sof(mac_sof),
      .out_eof(mac_eof),
      .out_bytes(mac_bytes),
      .out_bad(mac_bad)
    );

    rrs_port_status port_status (
      .rx_clk(port_rx_clk[p]),
      .rx_rst_n(rst_rx_n[p]),
      .rxd(rxd[3:0]),
      .rx_dv(rx_dv),
      .rx_er(rx_er),
      .frame_end(mac_valid && mac_eof),
      .clk(clk_core),
      .rst_n(rst_sys_n),
      .port_down(port_down[p]),
      .link(port_link[p]),
      .frames_gray(port_frames_gray[p])
    );

    rrs_speed_bridge_rx #(.DEPTH(512)) bridge_rx (
      .rx_clk(port_rx_clk[p]),
      .rx_rst_n(rst_rx_n[p]),
      .in_valid(mac_valid),
      .in_data(mac_data),
      .in_sof(mac_sof),
      .in_eof(mac_eof),
      .in_bytes(mac_bytes),
      .in_bad(mac_bad),
      .clk(clk_core),
      .rst_n(rst_sys_n),
      .core_rst_n(rst_core_n),
      .lane_valid(lane_valid[p]),
      .lane_ready(lane_ready[p]),
      .lane_data(lane_data[p]),
      .lane_sof(lane_sof[p]),
      .lane_eof(lane_eof[p]),
      .lane_bytes(lane_bytes[p]),
      .lane_bad(lane_bad[p]),
      .full_drops(port_full_drops[p]),
      .reset_drops(port_reset_drops[p])
    );

    rrs_speed_bridge_tx bridge_tx (
      .clk(clk_core),
      .rst_n(tx_side_rst_n[p]),
      .ackf_valid(ackf_valid[p] && !tx_stop),
      .ackf_ready(bridge_ready),
      .ackf_data(ackf_data[p]),
      .ackf_sof(ackf_sof[p]),
      .ackf_eof(ackf_eof[p]),
      .ackf_bytes(ackf_bytes[p]),
      .clk_tx(clk_tx),
      .tx_rst_n(rst_tx_n),
      .out_valid(out_valid),
      .out_ready(out_ready),
      .out_data(out_data),
      .out_sof(out_sof),
      .out_eof(out_eof),
      .out_bytes(out_bytes),
      .full_drops()
    );

    rrs_mac_tx mac_tx (
      .clk_tx(clk_tx),
      .rst_n(rst_tx_n),
      .in_valid(out_valid),
      .in_ready(out_ready),
      .in_data(out_data),
      .in_sof(out_sof),
      .in_eof(out_eof),
      .in_bytes(out_bytes),
      .txd(txd),
      .tx_en(tx_en),
      .tx_er(tx_er)
    );

    rrs_rgmii_tx rgmii_tx (
      .clk_tx(clk_tx),
      .txd(txd),
      .tx_en(tx_en),
      .tx_er(tx_er),
      .txc_pin(eth_txc[p]),
      .txd_pin(eth_txd[4*p +: 4]),
      .tx_ctl_pin(eth_tx_ctl[p])
    );
  end

  // host emulator, register bus and trace sides are not in the image yet;
  rrs_core core (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_data(lane_data),
    .lane_sof(lane_sof),
    .lane_eof(lane_eof),
    .lane_bytes(lane_bytes),
    .lane_bad(lane_bad),
    .ackf_valid(ackf_valid),
    .ackf_ready(ackf_ready),
    .ackf_data(ackf_data),
    .ackf_sof(ackf_sof),
    .ackf_eof(ackf_eof),
    .ackf_bytes(ackf_bytes),
    .dreq_valid(dreq_valid),
    .dreq_ready(dreq_ready),
    .dreq_qp(dreq_qp),
    .dreq_group(dreq_group),
    .dreq_addr(dreq_addr),
    .dreq_tag(dreq_tag),
    .drsp_valid(drsp_valid),
    .drsp_ready(drsp_ready),
    .drsp_data(drsp_data),
    .drsp_last(drsp_last),
    .drsp_tag(drsp_tag),
    .xreq_valid(xreq_valid),
    .xreq_ready(xreq_ready),
    .xreq_tag(xreq_tag),
    .xreq_qp(xreq_qp),
    .xreq_dir(xreq_dir),
    .xreq_vpn(xreq_vpn),
    .xrsp_valid(xrsp_valid),
    .xrsp_ready(xrsp_ready),
    .xrsp_tag(xrsp_tag),
    .xrsp_fault(xrsp_fault),
    .xrsp_large(xrsp_large),
    .xrsp_ppn(xrsp_ppn),
    .hw_valid(hw_valid),
    .hw_ready(hw_ready),
    .hw_addr(hw_addr),
    .hw_data(hw_data),
    .hw_mask(hw_mask),
    .hw_last(hw_last),
    .hw_ack(hw_ack),
    .sdram_replay(sdram_replay),
    .rb_req(rb_req),
    .rb_we(rb_we),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_ack(rb_ack),
    .rb_rdata(rb_rdata),
    .rb_err(rb_err),
    .core_status(core_status),
    .tev_valid(tev_valid),
    .tev_code(tev_code),
    .tev_data(tev_data)
  );

  // sdram, clients 0 host writes, 1 host emulator, 2 trace
  logic [CLIENTS-1:0]       sdram_req_valid, sdram_req_ready, sdram_req_write;
  logic [CLIENTS-1:0][26:6] sdram_req_addr;
  logic [CLIENTS-1:0][7:0]  sdram_req_beats, sdram_req_wmask;
  logic [CLIENTS-1:0][63:0] sdram_req_wdata;
  logic [CLIENTS-1:0]       sdram_rd_valid, sdram_wr_ack;
  logic [63:0]              sdram_rd_data;
  logic [2:0]               sdram_rd_beat;
  logic                     sdram_rd_last, sdram_ready, sdram_activate, sdram_refresh;


  // usb bridge and register bus
  logic       ub_rx_valid, ub_rx_ready, ub_tx_valid, ub_tx_ready, ub_tx_last;
  logic [7:0] ub_rx_data, ub_tx_data;
  logic [2:0] pb_req, pb_ack, pb_err;
  logic       pb_we, emu_abort;
  logic [14:0] pb_addr;
  logic [31:0] pb_wdata;
  logic [2:0][31:0] pb_rdata;
  logic        hb_valid, hb_ready, hd_valid, hd_ready;
  logic [26:3] hb_addr;
  logic [16:0] hb_count;
  logic [63:0] hd_data;
  logic [4:0]  hd_space;
  logic        wb_valid, wb_ready, wd_valid, wd_ready;
  logic [9:0]  wb_index;
  logic [10:0] wb_count;
  logic [143:0] wd_data;
  logic        trace_triggered;

  rrs_usb_bridge usb_bridge (
    .clk(usb_clk), .rst_n(rst_usb_n),
    .pin_data(usb_d),
    .pin_rxf_n(usb_rxf_n), .pin_txe_n(usb_txe_n), .pin_rd_n(usb_rd_n), .pin_wr_n(usb_wr_n),
    .pin_oe_n(usb_oe_n), .pin_siwu_n(usb_siwu_n),
    .rx_valid(ub_rx_valid), .rx_ready(ub_rx_ready), .rx_data(ub_rx_data),
    .tx_valid(ub_tx_valid), .tx_ready(ub_tx_ready), .tx_data(ub_tx_data), .tx_last(ub_tx_last)
  );

  rrs_regbus regbus (
    .clk_usb(usb_clk), .rst_usb_n(rst_usb_n),
    .rx_valid(ub_rx_valid), .rx_ready(ub_rx_ready), .rx_data(ub_rx_data),
    .tx_valid(ub_tx_valid), .tx_ready(ub_tx_ready), .tx_data(ub_tx_data), .tx_last(ub_tx_last),
    .clk(clk_core), .rst_n(rst_sys_n), .usb_hold(usb_stop), .core_in_reset(~rst_core_n),
    .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
    .pb_req(pb_req), .pb_we(pb_we), .pb_addr(pb_addr), .pb_wdata(pb_wdata),
    .pb_ack(pb_ack), .pb_rdata(pb_rdata), .pb_err(pb_err), .emu_abort(emu_abort),
    .hb_valid(hb_valid), .hb_ready(hb_ready), .hb_addr(hb_addr), .hb_count(hb_count),
    .hd_valid(hd_valid), .hd_ready(hd_ready), .hd_data(hd_data), .hd_space(hd_space),
    .wb_valid(wb_valid), .wb_ready(wb_ready), .wb_index(wb_index), .wb_count(wb_count),
    .wd_valid(wd_valid), .wd_ready(wd_ready), .wd_data(wd_data)
  );

  rrs_host_emu host_emu (
    .clk(clk_core), .rst_n(rst_sys_n), .core_rst_n(rst_core_n), .tx_hold(tx_stop),
    .dreq_valid(dreq_valid), .dreq_ready(dreq_ready), .dreq_qp(dreq_qp), .dreq_group(dreq_group),
    .dreq_addr(dreq_addr), .dreq_tag(dreq_tag),
    .drsp_valid(drsp_valid), .drsp_ready(drsp_ready), .drsp_data(drsp_data), .drsp_last(drsp_last),
    .drsp_tag(drsp_tag),
    .xreq_valid(xreq_valid), .xreq_ready(xreq_ready), .xreq_tag(xreq_tag), .xreq_qp(xreq_qp),
    .xreq_dir(xreq_dir), .xreq_vpn(xreq_vpn),
    .xrsp_valid(xrsp_valid), .xrsp_ready(xrsp_ready), .xrsp_tag(xrsp_tag), .xrsp_fault(xrsp_fault),
    .xrsp_large(xrsp_large), .xrsp_ppn(xrsp_ppn),
    .hw_valid(hw_valid), .hw_ready(hw_ready), .hw_addr(hw_addr), .hw_data(hw_data), .hw_mask(hw_mask),
    .hw_last(hw_last), .hw_ack(hw_ack), .sdram_replay(sdram_replay),
    .rb_req(pb_req[1]), .rb_we(pb_we), .rb_addr(pb_addr), .rb_wdata(pb_wdata), .rb_abort(emu_abort),
    .rb_ack(pb_ack[1]), .rb_rdata(pb_rdata[1]), .rb_err(pb_err[1]),
    .hb_valid(hb_valid), .hb_ready(hb_ready), .hb_addr(hb_addr), .hb_count(hb_count),
    .hd_valid(hd_valid), .hd_ready(hd_ready), .hd_data(hd_data), .hd_space(hd_space),
    .clk_tx(clk_tx), .rst_tx_n(rst_tx_n), .sdram_ready(sdram_ready),
    .sd_req_valid(sdram_req_valid[1:0]), .sd_req_ready(sdram_req_ready[1:0]),
    .sd_req_write(sdram_req_write[1:0]), .sd_req_addr(sdram_req_addr[1:0]),
    .sd_req_beats(sdram_req_beats[1:0]), .sd_req_wdata(sdram_req_wdata[1:0]),
    .sd_req_wmask(sdram_req_wmask[1:0]),
    .sd_rd_valid(sdram_rd_valid[1]), .sd_rd_data(sdram_rd_data), .sd_wr_ack(sdram_wr_ack[1:0])
  );

  rrs_trace trace (
    .clk(clk_core), .rst_n(rst_sys_n), .tx_hold(tx_stop),
    .tev_valid(tev_valid), .tev_code(tev_code), .tev_data(tev_data),
    .rb_req(pb_req[2]), .rb_we(pb_we), .rb_addr(pb_addr[7:0]), .rb_wdata(pb_wdata),
    .rb_ack(pb_ack[2]), .rb_rdata(pb_rdata[2]), .rb_err(pb_err[2]),
    .wb_valid(wb_valid), .wb_ready(wb_ready), .wb_index(wb_index), .wb_count(wb_count),
    .wd_valid(wd_valid), .wd_ready(wd_ready), .wd_data(wd_data),
    .triggered(trace_triggered),
    .clk_tx(clk_tx), .rst_tx_n(rst_tx_n),
    .sd_req_valid(sdram_req_valid[2]), .sd_req_ready(sdram_req_ready[2]),
    .sd_req_write(sdram_req_write[2]), .sd_req_addr(sdram_req_addr[2]),
    .sd_req_beats(sdram_req_beats[2]), .sd_req_wdata(sdram_req_wdata[2]),
    .sd_req_wmask(sdram_req_wmask[2]), .sd_wr_ack(sdram_wr_ack[2])
  );

  // system and prototype port registers
  logic       sdram_ready_core;
  logic [PORTS-1:0][31:0] full_drops_core, reset_drops_core;
  logic [PORTS-1:0]       reset_drop_seen, link_up;
  logic [31:0] frames_gray, frames_read, mdio_command;
  logic [15:0] mdio_read_data;
  logic [1:0]  port_select;
  logic        mdio_busy;
  rrs_sync2 sdram_ready_sync (.clk(clk_core), .rst_n(rst_sys_n), .d(sdram_ready), .q(sdram_ready_core));

  for (genvar p = 0; p < PORTS; p++) begin : g_link
    assign link_up[p] = port_link[p][0];
  end

  // one gray decoder serves the four frame counts
  assign port_select = pb_addr[9:8];
  assign frames_gray = port_frames_gray[port_select];

  always_comb begin
    frames_read[31] = frames_gray[31];
    for (int i = 30; i >= 0; i--)
      frames_read[i] = frames_read[i + 1] ^ frames_gray[i];
    if (port_down[port_select])
      frames_read = '0;
  end

  rrs_mdio mdio (
    .clk(clk_core),
    .rst_n(rst_sys_n),
    .start(pb_req[0] && pb_we && pb_addr == 15'h010),
    .start_command(pb_wdata),
    .command(mdio_command),
    .busy(mdio_busy),
    .read_data(mdio_read_data),
    .pin_mdc(eth_mdc),
    .pin_mdio(eth_mdio)
  );

  always_ff @(posedge clk_core or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      hold_register   <= 16'd50;
      reset_request   <= 1'b0;
      reset_domains   <= '0;
      pb_ack[0]       <= 1'b0;
      pb_err[0]       <= 1'b0;
      pb_rdata[0]     <= '0;
      full_drops_core <= '0;
      reset_drops_core <= '0;
      reset_drop_seen <= '0;
    end else begin
      // the bridges count in clk_core, so their counts need no crossing.
      // drop_core_reset takes writes, so it counts here, one step for each
      // move of the low bit of the bridge's count
      full_drops_core <= port_full_drops;
      for (int p = 0; p < PORTS; p++) begin
        reset_drop_seen[p]  <= port_reset_drops[p][0];
        reset_drops_core[p] <= ((pb_req[0] && pb_we && pb_addr == 15'h100C + 15'(p * 256))
                                ? pb_wdata : reset_drops_core[p])
                               + 32'(port_reset_drops[p][0] ^ reset_drop_seen[p]);
      end
      reset_request <= 1'b0;
      pb_ack[0]     <= pb_req[0];
      pb_err[0]     <= 1'b0;
      pb_rdata[0]   <= '0;
      if (pb_req[0]) begin
        case (pb_addr)
          15'h000: pb_rdata[0] <= 32'h52525001;
          15'h004: begin
            pb_rdata[0] <= {25'd0, reset_status};
            if (pb_we) begin
              reset_request <= 1'b1;
              reset_domains <= pb_wdata[6:0];
            end
          end
          15'h008: begin
            pb_rdata[0] <= {16'd0, hold_register};
            if (pb_we) hold_register <= (pb_wdata[15:0] < 16'd8) ? 16'd8 : pb_wdata[15:0];
          end
          15'h00C: pb_rdata[0] <= {26'd0, ~rst_core_n, link_up, sdram_ready_core};
          15'h010: pb_rdata[0] <= mdio_command;
          15'h014: pb_rdata[0] <= {15'd0, mdio_busy, mdio_read_data};
          15'h1000, 15'h1100, 15'h1200, 15'h1300: pb_rdata[0] <= {28'd0, port_link[port_select]};
          15'h1004, 15'h1104, 15'h1204, 15'h1304: pb_rdata[0] <= frames_read;
          15'h1008: pb_rdata[0] <= full_drops_core[0];
          15'h1108: pb_rdata[0] <= full_drops_core[1];
          15'h1208: pb_rdata[0] <= full_drops_core[2];
          15'h1308: pb_rdata[0] <= full_drops_core[3];
          15'h100C: pb_rdata[0] <= reset_drops_core[0];
          15'h110C: pb_rdata[0] <= reset_drops_core[1];
          15'h120C: pb_rdata[0] <= reset_drops_core[2];
          15'h130C: pb_rdata[0] <= reset_drops_core[3];
          default: pb_err[0] <= 1'b1;
        endcase
      end
    end
  end

  logic        pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n;
  logic [1:0]  pad_ba;
  logic [12:0] pad_a;
  logic [7:0]  pad_dqm, pad_dq_oe;
  logic [63:0] pad_dq_out, pad_dq_in;

  rrs_sdram #(.CLIENTS(CLIENTS)) sdram (
    .clk(clk_tx),
    .rst_n(rst_tx_n),
    .por_n(rst_tx_power_n),
    .req_valid(sdram_req_valid),
    .req_ready(sdram_req_ready),
    .req_write(sdram_req_write),
    .req_addr(sdram_req_addr),
    .req_beats(sdram_req_beats),
    .req_wdata(sdram_req_wdata),
    .req_wmask(sdram_req_wmask),
    .rd_valid(sdram_rd_valid),
    .rd_data(sdram_rd_data),
    .rd_beat(sdram_rd_beat),
    .rd_last(sdram_rd_last),
    .wr_ack(sdram_wr_ack),
    .ready(sdram_ready),
    .stat_activate(sdram_activate),
    .stat_refresh(sdram_refresh),
    .pad_cke(pad_cke),
    .pad_cs_n(pad_cs_n),
    .pad_ras_n(pad_ras_n),
    .pad_cas_n(pad_cas_n),
    .pad_we_n(pad_we_n),
    .pad_ba(pad_ba),
    .pad_a(pad_a),
    .pad_dqm(pad_dqm),
    .pad_dq_out(pad_dq_out),
    .pad_dq_oe(pad_dq_oe),
    .pad_dq_in(pad_dq_in)
  );

  rrs_sdram_io sdram_pads (
    .clk(clk_tx),
    .clk_sdram(clk_sdram),
    .pad_cke(pad_cke),
    .pad_cs_n(pad_cs_n),
    .pad_ras_n(pad_ras_n),
    .pad_cas_n(pad_cas_n),
    .pad_we_n(pad_we_n),
    .pad_ba(pad_ba),
    .pad_a(pad_a),
    .pad_dqm(pad_dqm),
    .pad_dq_out(pad_dq_out),
    .pad_dq_oe(pad_dq_oe),
    .pad_dq_in(pad_dq_in),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq(sdram_dq)
  );

  // leds: link 0 to 3, pll lock, sdram initialized, trace triggered, core status
  assign led = {core_status != '0, trace_triggered, sdram_ready, pll_locked, link_up};

endmodule
