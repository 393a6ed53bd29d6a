`timescale 1ns / 1ps

module fault_clear_tb;

  import hsr_pkg::*;

  // register port settings: four phases of a 40.0 ns cfg_clk inside the clk
  // period, then a 37.0 ns cfg_clk whose phase moves from edge to edge
  localparam int PHASES = 5;
  localparam real PHASE_CFG_PERIOD [PHASES] = '{40.0, 40.0, 40.0, 40.0, 37.0};
  localparam real PHASE_OFFSET [PHASES] = '{0.125, 0.375, 0.625, 0.875, 0.125};
  localparam int PHASE_ROUNDS [PHASES] = '{1, 1, 1, 1, 3};

  // the clear lands from SPAN edges before the fault to SPAN edges after it
  localparam int SPAN = 6;
  localparam int CALIBRATION_EDGES = 12;
  localparam int ACCESS_EDGES = 3;
  localparam int ACK_LIMIT = 16;
  localparam int IDLE_GAP = 8;
  localparam int TILE_TIMEOUT_CYCLES = 2000;
  localparam realtime TIMEOUT_NS = 5.0e6;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic prim_valid = 1'b0;
  logic prim_sot = 1'b0;
  logic [LINK_W-1:0] prim_data = '0;
  logic prim_ready;
  logic res_valid;
  logic res_first;
  logic res_last;
  logic [TILE_POS_W-1:0] res_tile;
  logic [DRAIN_W-1:0] res_data;
  logic res_ready = 1'b1;
  logic [PT_W-1:0] pt_out;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [SCAN_W-1:0] scan_out;

  hsr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .prim_valid(prim_valid),
    .prim_sot(prim_sot),
    .prim_data(prim_data),
    .prim_ready(prim_ready),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_last(res_last),
    .res_tile(res_tile),
    .res_data(res_data),
    .res_ready(res_ready),
    .pt_in('0),
    .pt_out(pt_out),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // core clock, rising at half a period and every period after
  realtime clk_period = 10.0;
  longint clk_edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end

  always @(posedge clk) begin
    clk_edges++;
  end

  function automatic longint to_ps(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // clk rising edges at or before a time
  function automatic longint edges_until(realtime at);
    longint period = to_ps(clk_period);
    return (to_ps(at) + period / 2) / period;
  endfunction

  // register port clock. A requested phase stretches one low half until the
  // rising edge falls cfg_offset after a rising clk edge.
  realtime cfg_period = 40.0;
  realtime cfg_offset = 0.0;
  realtime cfg_rise_time = 0.0;
  bit cfg_align = 1'b0;

  initial begin
    forever begin
      #(cfg_period / 2);
      if (cfg_align) begin
        @(posedge clk);
        #(cfg_offset);
        cfg_align = 1'b0;
      end
      cfg_rise_time = $realtime;
      cfg_clk = 1'b1;
      #(cfg_period / 2);
      cfg_clk = 1'b0;
    end
  end

  // The edge arithmetic below must agree with the clock as simulated, and
  // no cfg_clk edge may meet a clk edge, where the rule leaves the count open.
  always @(posedge cfg_clk) begin
    if (to_ps($realtime) % to_ps(clk_period) == to_ps(clk_period) / 2) begin
      $error("FAULT CLEAR bench: a cfg_clk edge meets a clk edge at %0.3f ns", $realtime);
      $finish;
    end
    if (clk_edges != edges_until($realtime)) begin
      $error("FAULT CLEAR bench: %0d clk edges counted at %0.3f ns, %0d computed", clk_edges, $realtime,
             edges_until($realtime));
      $finish;
    end
  end

  // output tiles, counted at their res_last transfer
  longint tiles_out = 0;

  always @(negedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1) begin
      tiles_out++;
    end
  end

  // The FAULT flop inside the design shows the absolute edges, which the
  // reads give only relative to their own landing.
  logic probe_value = 1'b0;
  longint probe_rise_edge = 0;
  longint probe_fall_edge = 0;

  always @(negedge clk) begin
    if (dut.u_regs.fault[FAULT_LINK] === 1'b1 && probe_value !== 1'b1) probe_rise_edge = clk_edges;
    if (dut.u_regs.fault[FAULT_LINK] === 1'b0 && probe_value === 1'b1) probe_fall_edge = clk_edges;
    probe_value = dut.u_regs.fault[FAULT_LINK];
  end

  task automatic probe_expect(string what, longint seen, longint expected, int phase);
    if (seen != expected) begin
      $error("FAULT CLEAR PROBE: phase %0d, the FAULT flop %s at clk edge %0d, expected %0d", phase, what, seen,
             expected);
      $finish;
    end
  endtask

  // primitive link

  task automatic junk_beat(longint edge_index);
    forever begin
      @(negedge clk);
      if (clk_edges >= edge_index) begin
        $error("FAULT CLEAR bench: the beat for clk edge %0d was placed too late", edge_index);
        $finish;
      end
      if (clk_edges == edge_index - 1) break;
    end
    if (prim_ready !== 1'b1) begin
      $error("FAULT CLEAR bench: prim_ready is low ahead of clk edge %0d", edge_index);
      $finish;
    end
    prim_valid = 1'b1;
    prim_sot = 1'b0;
    prim_data = {$urandom, $urandom};
    @(negedge clk);
    prim_valid = 1'b0;
  endtask

  task automatic empty_tile();
    longint tiles_before = tiles_out;
    int waited = 0;
    @(negedge clk);
    prim_valid = 1'b1;
    prim_sot = 1'b1;
    prim_data = '0;
    prim_data[HDR_X_LSB +: TILE_X_W] = TILE_X_W'(5);
    prim_data[HDR_Y_LSB +: TILE_Y_W] = TILE_Y_W'(7);
    while (prim_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    prim_valid = 1'b0;
    prim_sot = 1'b0;
    while (tiles_out == tiles_before) begin
      @(negedge clk);
      waited++;
      if (waited > TILE_TIMEOUT_CYCLES) begin
        $error("FAULT CLEAR bench: the empty tile did not leave within %0d cycles", TILE_TIMEOUT_CYCLES);
        $finish;
      end
    end
  endtask

  // register port

  int ack_min = 0;
  int ack_max = 0;

  // Called at a rising cfg_clk edge. The request goes up at the falling
  // edge before the lead-th rising edge from here, where the idle port
  // takes it. The idle gap afterwards returns the port to idle, and the
  // call returns at a rising edge.
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data, input int lead,
                            output logic [31:0] rdata);
    int waited = 0;
    repeat (lead - 1) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        $error("FAULT CLEAR bench: no cfg_ack within %0d cfg_clk cycles for address %h", ACK_LIMIT, address);
        $finish;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    if (ack_min == 0 || waited < ack_min) ack_min = waited;
    if (waited > ack_max) ack_max = waited;
    repeat (IDLE_GAP) @(posedge cfg_clk);
  endtask

  function automatic longint landing_edge(int lead);
    return edges_until(cfg_rise_time + lead * cfg_period) + ACCESS_EDGES;
  endfunction

  // rising cfg_clk edges ahead that leave room for a beat the given clk
  // edges before an access lands
  function automatic int lead_for(int edges);
    longint clk_ps = to_ps(clk_period);
    longint cfg_ps = to_ps(cfg_period);
    return int'(((edges + 1) * clk_ps + cfg_ps - 1) / cfg_ps) + 1;
  endfunction

  // FAULT cleared and read back as zero, with the loader back at a header
  task automatic recover();
    logic [31:0] rdata;
    empty_tile();
    @(posedge cfg_clk);
    cfg_access(1'b1, ADDR_FAULT, 32'hf, 1, rdata);
    cfg_access(1'b0, ADDR_FAULT, '0, 1, rdata);
    if (rdata !== 32'h0) begin
      $error("FAULT CLEAR bench: FAULT reads %h after its clear", rdata);
      $finish;
    end
  endtask

  // landing edge of the link error, from reads that land 0 to
  // CALIBRATION_EDGES edges after the junk beat's transfer edge
  int fault_latency = -1;

  task automatic find_fault_latency(int phase);
    int first_set = -1;
    int lead = lead_for(CALIBRATION_EDGES);
    string pattern = "";
    longint rise_edges [CALIBRATION_EDGES + 1];
    longint beat_edges [CALIBRATION_EDGES + 1];
    for (int after = 0; after <= CALIBRATION_EDGES; after++) begin
      logic [31:0] rdata;
      longint read_edge = landing_edge(lead);
      longint beat_edge = read_edge - after;
      probe_rise_edge = 0;
      fork
        junk_beat(beat_edge);
        cfg_access(1'b0, ADDR_FAULT, '0, lead, rdata);
      join
      @(posedge cfg_clk);
      rise_edges[after] = probe_rise_edge;
      beat_edges[after] = beat_edge;
      if (rdata !== 32'h0 && rdata !== (32'h1 << FAULT_LINK)) begin
        $error("FAULT CLEAR calibration: FAULT reads %h, read at clk edge %0d, beat at %0d", rdata, read_edge, beat_edge);
        $finish;
      end
      pattern = {pattern, rdata[FAULT_LINK] ? "1" : "0"};
      if (rdata[FAULT_LINK] && first_set < 0) begin
        first_set = after;
      end
      if (!rdata[FAULT_LINK] && first_set >= 0) begin
        $error("FAULT CLEAR calibration: the link error read %s at 0 to %0d edges after the beat", pattern, after);
        $finish;
      end
      recover();
    end
    if (first_set < 1) begin
      $error("FAULT CLEAR calibration: the link error read %s at 0 to %0d edges after the beat, no landing edge",
             pattern, CALIBRATION_EDGES);
      $finish;
    end
    if (fault_latency >= 0 && first_set - 1 != fault_latency) begin
      $error("FAULT CLEAR calibration: phase %0d puts the link error %0d edges after the beat, phase 1 %0d",
             phase, first_set - 1, fault_latency);
      $finish;
    end
    fault_latency = first_set - 1;
    for (int after = 0; after <= CALIBRATION_EDGES; after++) begin
      probe_expect("rose", rise_edges[after], beat_edges[after] + fault_latency, phase);
    end
    $display("FAULT CLEAR landing: phase %0d, reads at 0 to %0d edges after the beat gave %s, so the link error lands at the beat's transfer edge + %0d, where the FAULT flop rose",
             phase, CALIBRATION_EDGES, pattern, fault_latency);
  endtask

  // one clear: delta is the clear's landing edge less the fault's
  int cases = 0;
  int cases_set = 0;

  task automatic clear_case(int phase, int delta);
    logic [31:0] rdata;
    logic [31:0] expected;
    int lead = lead_for(SPAN + fault_latency + 1);
    longint write_edge = landing_edge(lead);
    longint fault_edge = write_edge - delta;
    longint beat_edge = fault_edge - fault_latency;
    longint read_edge;
    probe_rise_edge = 0;
    probe_fall_edge = 0;
    fork
      junk_beat(beat_edge);
      cfg_access(1'b1, ADDR_FAULT, 32'h1 << FAULT_LINK, lead, rdata);
    join
    @(posedge cfg_clk);
    read_edge = landing_edge(1);
    if (read_edge <= fault_edge || read_edge <= write_edge) begin
      $error("FAULT CLEAR bench: the check read lands at clk edge %0d, before the case is complete", read_edge);
      $finish;
    end
    cfg_access(1'b0, ADDR_FAULT, '0, 1, rdata);
    expected = (fault_edge >= write_edge) ? (32'h1 << FAULT_LINK) : 32'h0;
    $display("FAULT CLEAR case %0d: phase %0d, clear at clk edge %0d, link error at %0d, FAULT %h", cases + 1,
             phase, write_edge, fault_edge, rdata);
    if (rdata !== expected) begin
      $error("FAULT CLEAR MISMATCH: case %0d, phase %0d, clear at clk edge %0d, link error at %0d, FAULT reads %h, expected %h",
             cases + 1, phase, write_edge, fault_edge, rdata, expected);
      $finish;
    end
    probe_expect("rose", probe_rise_edge, fault_edge, phase);
    probe_expect("fell", probe_fall_edge, fault_edge < write_edge ? write_edge : 0, phase);
    cases++;
    if (expected != 0) cases_set++;
    recover();
  endtask

  task automatic set_phase(int phase);
    cfg_period = PHASE_CFG_PERIOD[phase - 1];
    cfg_offset = PHASE_OFFSET[phase - 1] * clk_period;
    cfg_align = 1'b1;
    @(posedge cfg_clk);
    if ((to_ps($realtime) - to_ps(clk_period) / 2) % to_ps(clk_period) != to_ps(cfg_offset)) begin
      $error("FAULT CLEAR bench: phase %0d rises at %0.3f ns, off its offset", phase, $realtime);
      $finish;
    end
    repeat (IDLE_GAP) @(posedge cfg_clk);
    ack_min = 0;
    ack_max = 0;
    $display("FAULT CLEAR phase %0d: clk %0.1f ns, cfg_clk %0.1f ns, %s %0.3f ns after a rising clk edge", phase,
             clk_period, cfg_period, to_ps(cfg_period) % to_ps(clk_period) == 0 ? "rising" : "first rising",
             cfg_offset);
  endtask

  initial begin
    #(TIMEOUT_NS);
    $error("FAULT CLEAR bench: time-out at %0.1f ns", $realtime);
    $finish;
  end

  int planned = 0;

  initial begin
    logic [31:0] rdata;

    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (100) @(negedge clk);

    for (int phase = 1; phase <= PHASES; phase++) begin
      set_phase(phase);
      cfg_access(1'b0, ADDR_FAULT, '0, 1, rdata);
      if (rdata !== 32'h0) begin
        $error("FAULT CLEAR bench: FAULT reads %h before phase %0d", rdata, phase);
        $finish;
      end
      find_fault_latency(phase);
      for (int round = 0; round < PHASE_ROUNDS[phase - 1]; round++) begin
        for (int delta = -SPAN; delta <= SPAN; delta++) begin
          planned++;
          clear_case(phase, delta);
        end
      end
      $display("FAULT CLEAR phase %0d: cfg_ack %0d to %0d cfg_clk cycles after the request", phase, ack_min, ack_max);
      if (ack_max > ack_min + 1) begin
        $error("FAULT CLEAR bench: the acknowledge came %0d to %0d cycles after the request, so the port did not take every request at its planned edge",
               ack_min, ack_max);
        $finish;
      end
    end

    if (cases == 0 || cases != planned) begin
      $error("FAULT CLEAR bench: %0d of %0d cases checked", cases, planned);
    end else begin
      $display("FAULT CLEAR PASS: %0d cases, %0d with the bit left set, %0d cleared", cases, cases_set,
               cases - cases_set);
    end
    $finish;
  end

endmodule
