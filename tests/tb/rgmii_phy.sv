`timescale 1ns / 1ps

module rgmii_phy #(
  parameter int  PORT = 0,
  // the phy delays its clock against the data in both directions
  parameter real SKEW = 2.0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,

  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  localparam real NOMINAL = 8.0;
  localparam real PPM_LIMIT = 100.0;
  // in-band status while idle: link up, 1,000 Mb/s, full duplex
  localparam logic [3:0] STATUS = 4'b1101;

  // receive clock with drift
  real        ppm;
  real        ppm_low, ppm_high;
  longint     rng;
  logic [7:0] line [$];
  int         idle_cycles;
  longint     cycles;

  // checks of the transmit side
  logic [7:0] local_mac [6];
  logic [7:0] peer_mac [6];
  logic [7:0] local_ip [4];
  logic [7:0] peer_ip [4];
  logic [15:0] udp_port;
  realtime    excuse_from, excuse_until;
  bit         checking = 1'b0;
  int         ack_frames;
  int         ack_entries;
  int         ack_errors;
  int         excused;

  // splitmix64, so that nearby seeds give unrelated clocks
  function automatic real random_unit();
    logic [63:0] z;
    rng += 64'h9E3779B97F4A7C15;
    z = rng;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    z = z ^ (z >> 31);
    return real'(z[63:40]) / real'(64'h1000000);
  endfunction

  function automatic logic [31:0] crc32(input logic [7:0] data[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic addresses(input logic [47:0] local_address, input logic [47:0] peer_address,
                           input logic [31:0] local_ip_address, input logic [31:0] peer_ip_address,
                           input logic [15:0] port_number);
    for (int i = 0; i < 6; i++) begin
      local_mac[i] = local_address[8*(5-i) +: 8];
      peer_mac[i]  = peer_address[8*(5-i) +: 8];
    end
    for (int i = 0; i < 4; i++) begin
      local_ip[i] = local_ip_address[8*(3-i) +: 8];
      peer_ip[i]  = peer_ip_address[8*(3-i) +: 8];
    end
    udp_port = port_number;
  endtask

  function automatic void queue_frame(input logic [7:0] data[$], input bit fcs_bad);
    logic [31:0] fcs;
    fcs = crc32(data);
    if (fcs_bad)
      fcs = ~fcs;
    for (int i = 0; i < 7; i++) line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (data[i]) line.push_back(data[i]);
    for (int i = 0; i < 4; i++) line.push_back(fcs[8*i +: 8]);
  endfunction

  // waits for the line and the inter-frame gap
  task automatic send(input logic [7:0] data[$], input bit fcs_bad);
    while (line.size() != 0 || idle_cycles < 12)
      @(posedge rxc);
    queue_frame(data, fcs_bad);
  endtask

  // the preamble starts at the next rising edge
  task automatic send_now(input logic [7:0] data[$]);
    queue_frame(data, 1'b0);
  endtask

  // data changes on the internal clock and RXC follows SKEW later
  initial begin
    realtime rise_at;
    real     period;
    logic [7:0] value;
    logic       valid;
    int         seed;
    int         fixed_ppm;
    bit         held;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = STATUS;
    idle_cycles = 100;
    cycles = 0;
    excuse_from = -1.0;
    excuse_until = -1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = (longint'(seed) << 8) + longint'(PORT);
    ppm = (2.0 * random_unit() - 1.0) * PPM_LIMIT;
    // +sender_ppm=N holds every sender at N ppm, without the walk
    held = $value$plusargs("sender_ppm=%d", fixed_ppm);
    if (held)
      ppm = fixed_ppm;
    ppm_low = ppm;
    ppm_high = ppm;
    rise_at = $realtime + 1.0 + 6.0 * random_unit();
    forever begin
      period = NOMINAL * (1.0 - ppm * 1.0e-6);

      #(rise_at - $realtime);
      valid = line.size() != 0;
      value = valid ? line.pop_front() : {STATUS, STATUS};
      idle_cycles = valid ? 0 : idle_cycles + 1;
      rxd = value[3:0];
      rx_ctl = valid;
      #(SKEW);
      rxc = 1'b1;

      #(rise_at + period / 2.0 - $realtime);
      rxd = value[7:4];
      rx_ctl = valid;
      #(SKEW);
      rxc = 1'b0;

      rise_at += period;
      cycles++;

      // random walk of the offset, reflected at the limits
      if (!held && cycles % 125 == 0) begin
        ppm += 4.0 * random_unit() - 2.0;
        if (ppm > PPM_LIMIT) ppm = 2.0 * PPM_LIMIT - ppm;
        if (ppm < -PPM_LIMIT) ppm = -2.0 * PPM_LIMIT - ppm;
        if (ppm < ppm_low) ppm_low = ppm;
        if (ppm > ppm_high) ppm_high = ppm;
      end
    end
  end

  // transmit side, sampled SKEW after each TXC edge
  logic [3:0] tx_low;
  logic       tx_en_rise;
  logic [7:0] frame [$];
  logic       in_frame;
  int         gap;

  initial begin
    ack_frames = 0;
    ack_entries = 0;
    ack_errors = 0;
    excused = 0;
    in_frame = 1'b0;
    gap = 100;
  end

  function automatic void complain(input string text);
    if (excuse_from >= 0.0 && $realtime >= excuse_from && $realtime <= excuse_until) begin
      excused++;
      $display("%0.3f us: port %0d: ack frame cut by a clk_tx reset (%s)", $realtime / 1000.0, PORT, text);
      return;
    end
    ack_errors++;
    if (ack_errors <= 10)
      $display("%0.3f us: port %0d: error: %s", $realtime / 1000.0, PORT, text);
  endfunction

  function automatic logic [15:0] word(input int at);
    return {frame[at], frame[at + 1]};
  endfunction

  function automatic void check_frame();
    logic [7:0] body [$];
    logic [31:0] fcs, sum;
    int count;
    if (frame.size() < 8 + 122 + 4) begin
      complain($sformatf("ack frame of %0d bytes on the wire", frame.size()));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (frame[i] != 8'h55) begin
        complain("preamble is not seven 0x55 bytes");
        return;
      end
    if (frame[7] != 8'hD5) begin
      complain("no SFD after the preamble");
      return;
    end
    for (int i = 8; i < frame.size() - 4; i++) body.push_back(frame[i]);
    fcs = {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]};
    if (crc32(body) != fcs) begin
      complain("ack frame with a bad FCS");
      return;
    end
    if (body.size() != 122) begin
      complain($sformatf("ack frame of %0d bytes before the FCS", body.size()));
      return;
    end
    frame = body;

    // ethernet, ipv4 and udp headers
    for (int i = 0; i < 6; i++)
      if (frame[i] != peer_mac[i] || frame[6 + i] != local_mac[i]) begin
        complain("ack frame MAC addresses differ from the port registers");
        return;
      end
    if (word(12) != 16'h0800 || frame[14] != 8'h45 || frame[15] != 8'h00 || word(16) != 16'd108 ||
        word(18) != 16'h0000 || word(20) != 16'h0000 || frame[22] != 8'd64 || frame[23] != 8'd17) begin
      complain("ack frame IPv4 header fields");
      return;
    end
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {16'h0, word(i)};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum != 32'hFFFF) begin
      complain("ack frame IPv4 header checksum");
      return;
    end
    for (int i = 0; i < 4; i++)
      if (frame[26 + i] != local_ip[i] || frame[30 + i] != peer_ip[i]) begin
        complain("ack frame IPv4 addresses differ from the port registers");
        return;
      end
    if (word(34) != udp_port || word(36) != udp_port || word(38) != 16'd88 || word(40) != 16'h0000) begin
      complain("ack frame UDP header");
      return;
    end

    // transport header and entries
    count = frame[44];
    if (frame[42] != 8'h20 || frame[43] != 8'(PORT) || count < 1 || count > 8) begin
      complain($sformatf("ack transport header %h %h %h", frame[42], frame[43], frame[44]));
      return;
    end
    for (int i = 45; i < 58; i++)
      if (frame[i] != 8'h00) begin
        complain("ack transport header reserved bytes");
        return;
      end
    for (int e = 0; e < 8; e++) begin
      int at;
      at = 58 + 8 * e;
      if (e < count && (frame[at][0] != 1'b1 || frame[at][7:2] != 6'd0)) begin
        complain($sformatf("ack entry %0d flags %h", e, frame[at]));
        return;
      end
      if (e >= count)
        for (int i = 0; i < 8; i++)
          if (frame[at + i] != 8'h00) begin
            complain($sformatf("unused ack entry %0d not zero", e));
            return;
          end
    end
    ack_frames++;
    ack_entries += count;
  endfunction

  always @(posedge txc) begin
    #(SKEW);
    tx_low = txd;
    tx_en_rise = tx_ctl;
  end

  always @(negedge txc) begin
    #(SKEW);
    if (!checking) begin
      gap = 100;
    end else begin
      if (tx_en_rise !== tx_ctl)
        complain("TX_ER asserted");
      if (tx_en_rise === 1'b1) begin
        if (!in_frame && gap < 12)
          complain($sformatf("inter-frame gap of %0d bytes", gap));
        in_frame = 1'b1;
        frame.push_back({txd, tx_low});
      end else begin
        if (in_frame) begin
          check_frame();
          frame = {};
          gap = 0;
        end
        in_frame = 1'b0;
        gap++;
      end
    end
  end

endmodule
