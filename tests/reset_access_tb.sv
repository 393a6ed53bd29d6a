`timescale 1ns / 1ps

module reset_access_tb;

  import hsr_pkg::*;

  // CTRL as the register port shows it
  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
  localparam logic [31:0] CTRL_RESET = 32'h1;
  localparam logic [31:0] CTRL_CHANGED = 32'h0;

  localparam realtime CFG_PERIOD = 40.0;
  localparam int PORT_BOUND = 16;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int SWEEP_PERIODS = 12;
  localparam int IDLE_GAP = 8;
  localparam int GIVE_UP = 64;
  localparam realtime PHASES [5] = '{0.0, 7.0, 15.0, 22.0, 31.0};

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic prim_ready;
  logic res_valid;
  logic res_first;
  logic res_last;
  logic [TILE_POS_W-1:0] res_tile;
  logic [DRAIN_W-1:0] res_data;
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
    .prim_valid(1'b0),
    .prim_sot(1'b0),
    .prim_data('0),
    .prim_ready(prim_ready),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_last(res_last),
    .res_tile(res_tile),
    .res_data(res_data),
    .res_ready(1'b1),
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

  // clocks, started once both resets have fallen
  realtime clk_period = 12.0;
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_period / 2);
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
    end
  end

  // cfg_clk rises cfg_phase after a clk edge from the cycle after a request
  // to realign, with a longer low phase in that cycle
  realtime cfg_phase = 0.0;
  bit cfg_realign = 1'b1;

  initial begin
    wait (clocks_on);
    forever begin
      if (cfg_realign) begin
        @(posedge clk);
        #(cfg_phase);
        cfg_realign = 1'b0;
      end
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // probes
  realtime reach_time = -1.0;
  realtime leave_time = -1.0;

  always @(negedge dut.core_reset_n) reach_time = $realtime;
  always @(posedge dut.core_reset_n) leave_time = $realtime;

  // last changes of the core side's read data, newest first
  realtime rdata_changes [$];

  always @(dut.u_cfg_bridge.core_rdata) begin
    rdata_changes.push_front($realtime);
    if (rdata_changes.size() > 16) void'(rdata_changes.pop_back());
  end

  function automatic realtime rdata_age(realtime at);
    foreach (rdata_changes[i]) begin
      if (rdata_changes[i] <= at) return at - rdata_changes[i];
    end
    return at;
  endfunction

  // The core's reset state is taken before the edge's own updates, so an
  // edge that meets a clk edge sees the core as it was just before.
  realtime cfg_rise_time = -1.0;
  bit core_held_at_rise = 1'b0;
  longint cfg_edges = 0;

  always @(posedge cfg_clk) begin
    cfg_rise_time = $realtime;
    core_held_at_rise = dut.core_reset_n !== 1'b1;
    cfg_edges++;
  end

  // checks
  int errors = 0;
  int ack_errors = 0;
  int reset_ack_errors = 0;
  int value_errors = 0;
  int rdata_errors = 0;
  int acks_before = 0;
  int acks_after = 0;
  int accesses = 0;
  longint longest_ack = 0;
  int swept = 0;
  string where = "start";

  function automatic void report(string check, string message);
    errors++;
    if (errors <= 40) $display("ERROR %s at %0.1f ns (%s): %s", check, $realtime, where, message);
    if (errors == 40) $display("ERROR: further errors are not printed");
  endfunction

  task automatic trouble(string message);
    $display("ERROR RESET ACCESS bench: %s", message);
    $display("TEST FAIL");
    $finish;
  endtask

  initial begin
    #(5.0e7);
    trouble($sformatf("time-out at %0.1f ns", $realtime));
  end

  // Every acknowledge is seen at the falling cfg_clk edge after it, and
  // belongs to the open access or to none.
  bit access_open = 1'b0;
  int access_acks = 0;

  always @(negedge cfg_clk) begin
    if (cfg_ack === 1'b1) begin
      if (core_held_at_rise) begin
        reset_ack_errors++;
        report("ACK_IN_RESET", $sformatf("cfg_ack rose at %0.1f ns with the core in reset", cfg_rise_time));
      end
      if (access_open) begin
        access_acks++;
      end else begin
        ack_errors++;
        report("ACK_COUNT", $sformatf("cfg_ack at %0.1f ns with no access open", cfg_rise_time));
      end
    end else if (cfg_ack !== 1'b0 && cfg_rst_n === 1'b1 && cfg_edges > 12) begin
      ack_errors++;
      report("ACK_COUNT", "cfg_ack is unknown");
    end
  end

  // register port
  event taken;
  realtime ack_time = -1.0;
  realtime ack_rdata_age = -1.0;

  // One access, held until cfg_ack or until GIVE_UP cycles have passed. The
  // requester samples cfg_ack itself, since the monitor above may run after
  // it at the same edge.
  task automatic access(input bit write, input logic [31:0] data, input int bound, output bit acked,
                        output logic [31:0] rdata);
    longint take_edge;
    @(negedge cfg_clk);
    access_acks = 0;
    access_open = 1'b1;
    ack_time = -1.0;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = CTRL_ADDRESS;
    cfg_wdata = data;
    @(posedge cfg_clk);
    ->taken;
    @(negedge cfg_clk);
    take_edge = cfg_edges;
    while (cfg_ack !== 1'b1 && cfg_edges - take_edge < GIVE_UP) @(negedge cfg_clk);
    acked = cfg_ack === 1'b1;
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_wdata = '0;
    accesses++;
    if (!acked) begin
      ack_errors++;
      report("ACK_COUNT", $sformatf("no cfg_ack within %0d cfg_clk cycles of the take", GIVE_UP));
      return;
    end
    ack_time = cfg_rise_time;
    ack_rdata_age = rdata_age(cfg_rise_time);
    if (cfg_edges - take_edge > longest_ack) longest_ack = cfg_edges - take_edge;
    if (cfg_edges - take_edge > bound) begin
      ack_errors++;
      report("ACK_COUNT", $sformatf("cfg_ack %0d cfg_clk cycles after the take, bound %0d", cfg_edges - take_edge,
                                    bound));
    end
  endtask

  task automatic close_access();
    repeat (IDLE_GAP) @(negedge cfg_clk);
    if (access_acks > 1) begin
      ack_errors++;
      report("ACK_COUNT", $sformatf("%0d cfg_ack pulses for one access", access_acks));
    end
    access_open = 1'b0;
  endtask

  task automatic plain_access(input bit write, input logic [31:0] data, output bit acked,
                              output logic [31:0] rdata);
    access(write, data, PORT_BOUND, acked, rdata);
    close_access();
  endtask

  // a port or core left stuck by an earlier error is cleared, so that the
  // sweep goes on
  task automatic recover();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (IDLE_GAP) @(negedge cfg_clk);
  endtask

  // A pin edge that meets a clk edge lands after it, as if launched by it,
  // so that the synchronizer takes exactly CORE_RESET_CYCLES low samples.
  task automatic core_reset_after(realtime delay);
    #(delay);
    rst_n <= 1'b0;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n <= 1'b1;
  endtask

  // one access met by a minimum core reset that falls delay after the take
  task automatic met_access(bit write, realtime delay);
    logic [31:0] rdata;
    logic [31:0] start_value;
    logic [31:0] outcome;
    logic [31:0] readback;
    realtime met_ack_time;
    bit acked;
    bit ready;
    int bound;

    start_value = write ? CTRL_RESET : CTRL_CHANGED;
    plain_access(1'b1, start_value, ready, rdata);
    if (!ready) begin
      recover();
      return;
    end

    reach_time = -1.0;
    leave_time = -1.0;
    bound = PORT_BOUND + int'($ceil(CORE_RESET_CYCLES * clk_period / CFG_PERIOD));
    fork
      begin
        @(taken);
        core_reset_after(delay);
      end
    join_none
    access(write, CTRL_CHANGED, bound, acked, rdata);
    wait (rst_n === 1'b1 && leave_time > reach_time && reach_time >= 0.0);
    met_ack_time = ack_time;
    close_access();

    if (!acked) begin
      recover();
      return;
    end

    // read data settled for a clk period when the port loaded it
    if (!write && ack_rdata_age < clk_period) begin
      rdata_errors++;
      report("RDATA_SETTLED", $sformatf("core_rdata changed %0.1f ns before the cfg_clk edge that loaded it",
                                        ack_rdata_age));
    end

    // the outcome follows where the acknowledge fell
    if (write) begin
      plain_access(1'b0, '0, ready, readback);
      if (!ready) begin
        recover();
        return;
      end
    end
    outcome = write ? readback : rdata;
    if (met_ack_time <= reach_time) begin
      acks_before++;
      if (outcome !== (write ? CTRL_RESET : CTRL_CHANGED)) begin
        value_errors++;
        report("OUTCOME", $sformatf("%s acknowledged before the reset: %s %h, expected %h",
                                    write ? "write" : "read", write ? "CTRL reads" : "read gave", outcome,
                                    write ? CTRL_RESET : CTRL_CHANGED));
      end
    end else if (met_ack_time > leave_time) begin
      acks_after++;
      if (outcome !== (write ? CTRL_CHANGED : CTRL_RESET)) begin
        value_errors++;
        report("OUTCOME", $sformatf("%s acknowledged after the reset: %s %h, expected %h",
                                    write ? "write" : "read", write ? "CTRL reads" : "read gave", outcome,
                                    write ? CTRL_CHANGED : CTRL_RESET));
      end
    end
  endtask

  initial begin
    realtime period_arg;
    if ($value$plusargs("period_ns=%f", period_arg)) clk_period = period_arg;

    #1.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #1.0;
    clocks_on = 1'b1;
    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (IDLE_GAP) @(negedge cfg_clk);

    foreach (PHASES[p]) begin
      cfg_phase = PHASES[p];
      cfg_realign = 1'b1;
      wait (!cfg_realign);
      for (int delay = 0; delay <= int'($ceil(SWEEP_PERIODS * clk_period)); delay++) begin
        for (int write = 0; write < 2; write++) begin
          where = $sformatf("phase %0.0f ns, %s, reset %0d ns after the take", PHASES[p],
                            write ? "write" : "read", delay);
          met_access(write, delay);
          swept++;
        end
      end
    end

    $display("RESET ACCESS: %0d accesses met by a reset (%0d acknowledged before it, %0d after), %0d accesses in all, longest %0d cfg_clk cycles from take to cfg_ack, clk %0.1f ns; errors: ack count %0d, ack in reset %0d, outcome %0d, read data settling %0d",
             swept, acks_before, acks_after, accesses, longest_ack, clk_period, ack_errors, reset_ack_errors,
             value_errors, rdata_errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
