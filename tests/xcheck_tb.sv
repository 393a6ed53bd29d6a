`timescale 1ns / 1ps

module xcheck_tb;

  import hsr_pkg::*;

  localparam realtime CFG_PERIOD = 40.0;

  // minimum reset lengths, and the edge after the reset's fall from which
  // the outputs of its domain hold the reset
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 6;
  localparam int CORE_ACTED_EDGE = 5;
  localparam int CFG_ACTED_EDGE = 3;

  localparam int TIMEOUT_CYCLES = 2000;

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
  logic [PT_W-1:0] pt_in = '0;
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
    .pt_in(pt_in),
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

  // clocks, the register port clock at a phase of its own
  realtime clk_period = 12.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // Outputs are sampled at the falling edge of their clock, which is the
  // value that the next rising edge presents. scan_out is left out: in
  // functional mode it shows the last flop of each chain, which is test data
  // and may stay unknown until traffic loads it.
  localparam int SIGNALS = 5;
  localparam string SIGNAL_NAME [SIGNALS] = '{"prim_ready", "res_valid", "res_first", "res_last", "cfg_ack"};

  bit core_checking = 1'b0;
  bit cfg_checking = 1'b0;
  longint core_samples = 0;
  longint cfg_samples = 0;
  longint unknown_samples [SIGNALS];
  realtime first_unknown [SIGNALS];
  realtime last_unknown [SIGNALS];

  function automatic void sample(int index, logic [SCAN_W-1:0] value);
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_samples[index]++;
      last_unknown[index] = $realtime;
    end
  endfunction

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      sample(0, prim_ready);
      sample(1, res_valid);
      sample(2, res_first);
      sample(3, res_last);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      cfg_samples++;
      sample(4, cfg_ack);
    end
  end

  // traffic seen, so that a quiet design does not pass unnoticed
  longint beats = 0;
  longint tiles = 0;
  longint acks = 0;
  bit quiet = 1'b0;


  always @(negedge cfg_clk) begin
    if (cfg_ack === 1'b1) begin
      acks++;
    end
  end

  // resets

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        repeat (CORE_ACTED_EDGE) @(posedge clk);
        core_checking = 1'b1;
      end
    join_none
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (CFG_ACTED_EDGE) @(posedge cfg_clk);
        cfg_checking = 1'b1;
      end
    join_none
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // primitive link

  task automatic link_beat(bit sot, logic [LINK_W-1:0] data);
    int waited = 0;
    prim_valid = 1'b1;
    prim_sot = sot;
    prim_data = data;
    while (prim_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("XCHECK timeout: prim_ready stayed low");
        $fatal(1);
      end
    end
    @(negedge clk);
    prim_valid = 1'b0;
    prim_sot = 1'b0;
  endtask

  task automatic send_tile(int x, int y, int records);
    logic [LINK_W-1:0] header;
    header = {$urandom, $urandom};
    header[HDR_X_LSB +: TILE_X_W] = TILE_X_W'(x);
    header[HDR_Y_LSB +: TILE_Y_W] = TILE_Y_W'(y);
    header[HDR_COUNT_LSB +: 8] = 8'(records);
    link_beat(1'b1, header);
    for (int beat = 0; beat < 3 * records; beat++) begin
      link_beat(1'b0, {$urandom, $urandom});
    end
  endtask

  // register port

  task automatic cfg_access(bit write, logic [15:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > TIMEOUT_CYCLES / 3) begin
        $display("XCHECK timeout: no cfg_ack for address %h", address);
        $fatal(1);
      end
    end
    cfg_req = 1'b0;
  endtask

  // compositor and pass-through bus. A beat counts when res_valid and the
  // res_ready set here are both high for the next rising edge.
  bit output_stalls = 1'b0;

  always @(negedge clk) begin
    res_ready = output_stalls ? 1'($urandom_range(3) != 0) : 1'b1;
    pt_in = {$urandom, $urandom, $urandom, $urandom, $urandom};
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      beats++;
      if (res_last === 1'b1) begin
        tiles++;
      end
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  int unknowns;

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_samples[index] = 0;
    end

    // both resets from time zero, for their minimum lengths
    fork
      begin
        repeat (CORE_ACTED_EDGE) @(posedge clk);
        core_checking = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (CFG_ACTED_EDGE) @(posedge cfg_clk);
        cfg_checking = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join

    idle(300);

    // a short burst of tiles with output stalls and register accesses
    output_stalls = 1'b1;
    fork
      begin
        send_tile(3, 5, 2);
        send_tile(4, 5, 0);
        send_tile(63, 95, 3);
      end
      begin
        cfg_access(1'b0, ADDR_ID, '0);
        cfg_access(1'b1, ADDR_CTRL, 32'h1);
        cfg_access(1'b0, ADDR_FAULT, '0);
        cfg_access(1'b0, ADDR_TILES, '0);
      end
    join
    idle(400);
    output_stalls = 1'b0;
    $display("XCHECK burst: %0d output beats, %0d tiles, %0d register acknowledges", beats, tiles, acks);
    if (tiles != 3 || beats != 3 * 4 * DRAIN_BEATS || acks != 4) begin
      $display("XCHECK quiet: expected 3 tiles of %0d beats and 4 acknowledges", 4 * DRAIN_BEATS);
      quiet = 1'b1;
    end

    // a core reset alone in the middle of a tile, then a register port reset alone
    output_stalls = 1'b1;
    fork
      begin
        send_tile(10, 20, 4);
        send_tile(11, 20, 1);
      end
      begin
        idle(9);
        core_reset();
      end
    join
    idle(300);
    cfg_reset();
    idle(300);
    output_stalls = 1'b0;

    unknowns = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_samples[index] > 0) begin
        unknowns++;
        $display("XCHECK unknown %s: %0d samples from %0.1f ns to %0.1f ns", SIGNAL_NAME[index],
                 unknown_samples[index], first_unknown[index], last_unknown[index]);
      end
    end
    $display("XCHECK samples: %0d clk, %0d cfg_clk, %0d signals unknown", core_samples, cfg_samples, unknowns);
    if (unknowns == 0 && !quiet && core_samples > 0 && cfg_samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
