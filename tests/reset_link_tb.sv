`timescale 1ns / 1ps

module reset_link_tb;

  import hsr_pkg::*;
  import hsr_model_pkg::*;
  import hsr_tb_pkg::*;

  localparam realtime CFG_PERIOD = 40.0;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int MIN_RESET_CYCLES = 4;
  localparam int MAX_RESET_CYCLES = 6;
  localparam int ROUNDS = 2;
  localparam int TILES_AFTER_RELEASE = 3;
  localparam int MAX_RECORDS = 10;
  localparam int QUEUE_LOW = 40;
  localparam int TILE_WAIT = 2000;
  // prim_ready rises at the first edge after the core leaves reset, so a
  // header offered in the cycle after that edge is taken at the second
  localparam int HEADER_EDGES = 2;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic prim_valid = 1'b0;
  logic prim_sot = 1'b0;
  logic [LINK_W-1:0] prim_data = '0;
  logic prim_ready;
  logic res_valid;
  logic res_first;
  logic res_last;
  logic [TILE_POS_W-1:0] res_tile;
  logic [DRAIN_W-1:0] res_data;
  logic [PT_W-1:0] pt_out;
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
    .res_ready(1'b1),
    .pt_in('0),
    .pt_out(pt_out),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(16'h0000),
    .cfg_wdata(32'h0),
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

  initial begin
    wait (clocks_on);
    #3.0;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // checks
  int errors = 0;
  int transfer_errors = 0;
  int header_errors = 0;
  int tile_errors = 0;
  string where = "start";

  function automatic void report(string check, string message);
    errors++;
    if (errors <= 40) $display("ERROR %s at %0.1f ns (%s): %s", check, $realtime, where, message);
    if (errors == 40) $display("ERROR: further errors are not printed");
  endfunction

  task automatic trouble(string message);
    $display("ERROR RESET LINK bench: %s", message);
    $display("TEST FAIL");
    $finish;
  endtask

  initial begin
    #(2.0e7);
    trouble($sformatf("time-out at %0.1f ns", $realtime));
  end

  // model
  stimulus source = new();
  link_model link_in = new();
  tile_result expected[$];
  int out_index = 0;
  int tiles_checked = 0;
  int beats_taken = 0;
  int headers_after_release = 0;

  function automatic void take_beat(bit sot, logic [LINK_W-1:0] data);
    bit drops[$];
    link_in.beat(sot, data);
    while (link_in.closed.size() > 0) expected.push_back(resolve(link_in.closed.pop_front(), drops));
  endfunction

  function automatic void output_beat();
    tile_result tile;
    if (expected.size() == 0) begin
      tile_errors++;
      report("TILE", $sformatf("output beat with no tile expected (res_first %b, res_tile %h)", res_first, res_tile));
      return;
    end
    tile = expected[0];
    if (res_first !== (out_index == 0) || res_last !== (out_index == TILE_BEATS - 1) ||
        res_tile !== tile.position() || res_data !== tile.beats[out_index]) begin
      tile_errors++;
      report("TILE", $sformatf("beat %0d of tile (%0d, %0d): first %b last %b tile %h data %h, expected tile %h data %h",
                               out_index, tile.tile_x, tile.tile_y, res_first, res_last, res_tile, res_data,
                               tile.position(), tile.beats[out_index]));
    end
    out_index++;
    if (out_index == TILE_BEATS) begin
      void'(expected.pop_front());
      out_index = 0;
      tiles_checked++;
    end
  endfunction

  // The link and the output are judged with the values from just before each
  // rising clk edge. The reset counts as reaching the loader from the edge
  // after which dut.core_reset_n is low.
  bit held_before = 1'b1;
  bit link_transfer = 1'b0;
  bit restart = 1'b1;
  longint clk_edges = 0;
  longint leave_edge = -1;
  longint header_edge = -1;
  bit header_pending = 1'b0;
  bit header_late = 1'b0;

  always @(posedge clk) begin
    bit held;
    clk_edges++;
    held = dut.core_reset_n !== 1'b1;
    link_transfer = prim_valid === 1'b1 && prim_ready === 1'b1;
    if (link_transfer && held) begin
      transfer_errors++;
      report("RESET_TRANSFER", $sformatf("a link beat (sot %b) was transferred with the core in reset", prim_sot));
    end
    if (held && !held_before) begin
      link_in.reset();
      expected.delete();
      out_index = 0;
      restart = 1'b1;
    end
    if (link_transfer && !held) begin
      beats_taken++;
      if (header_pending && prim_sot) begin
        header_pending = 1'b0;
        header_edge = clk_edges;
        headers_after_release++;
      end
      take_beat(prim_sot, prim_data);
    end
    if (header_pending && !header_late && clk_edges - leave_edge >= HEADER_EDGES) begin
      header_late = 1'b1;
      header_errors++;
      report("HEADER_TAKEN", $sformatf("the header offered after the release was not taken within %0d clk edges",
                                       HEADER_EDGES));
    end
    if (res_valid === 1'b1 && !held) output_beat();
    held_before = held;
  end

  // geometry side: a beat is held until its transfer, and a new one follows
  // at once
  link_beat_t link_queue[$];
  bit streaming = 1'b0;

  function automatic void queue_tile();
    record_t records[$];
    int tile_x;
    int tile_y;
    tile_x = source.random_tile_x();
    tile_y = source.random_tile_y();
    source.random_records(records, tile_x, tile_y, source.urange(0, MAX_RECORDS));
    source.append_tile(link_queue, tile_x, tile_y, records.size(), records);
  endfunction

  always @(negedge clk) begin
    bit advance;
    advance = link_transfer || !prim_valid;
    // the first cycle after the core leaves reset starts a new tile
    if (restart && dut.core_reset_n === 1'b1) begin
      restart = 1'b0;
      leave_edge = clk_edges;
      link_queue.delete();
      queue_tile();
      header_pending = 1'b1;
      header_late = 1'b0;
      advance = 1'b1;
    end
    if (streaming && link_queue.size() < QUEUE_LOW) queue_tile();
    if (advance) begin
      if (link_queue.size() > 0) begin
        prim_valid = 1'b1;
        prim_sot = link_queue[0].sot;
        prim_data = link_queue[0].data;
        void'(link_queue.pop_front());
      end else begin
        prim_valid = 1'b0;
        prim_sot = 1'b0;
        prim_data = {$urandom, $urandom};
      end
    end
  end

  // core reset of length cycles, falling offset after a rising clk edge; the
  // pin lands after an edge that it meets
  task automatic core_reset(realtime offset, int length);
    @(posedge clk);
    #(offset);
    rst_n <= 1'b0;
    #(length * clk_period);
    rst_n <= 1'b1;
  endtask

  task automatic wait_tiles(int count);
    int target;
    int waited;
    target = tiles_checked + count;
    waited = 0;
    while (tiles_checked < target && waited < TILE_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (tiles_checked < target) begin
      tile_errors++;
      report("TILE", $sformatf("%0d of %0d tiles came out within %0d cycles", count - (target - tiles_checked), count,
                               TILE_WAIT));
    end
  endtask

  int resets = 0;

  initial begin
    realtime period_arg;
    int seed;
    if ($value$plusargs("period_ns=%f", period_arg)) clk_period = period_arg;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    #1.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #1.0;
    clocks_on = 1'b1;
    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait (header_edge >= 0);
    streaming = 1'b1;
    wait_tiles(TILES_AFTER_RELEASE);

    for (int round = 0; round < ROUNDS; round++) begin
      for (int offset = 0; offset < int'($ceil(clk_period)); offset++) begin
        for (int length = MIN_RESET_CYCLES; length <= MAX_RESET_CYCLES; length++) begin
          where = $sformatf("reset %0d cycles long, %0d ns after a clk edge, round %0d", length, offset, round);
          repeat (source.urange(0, 120)) @(negedge clk);
          header_edge = -1;
          core_reset(offset, length);
          resets++;
          wait (header_edge >= 0 || header_late);
          wait_tiles(TILES_AFTER_RELEASE);
        end
      end
    end

    where = "end";
    streaming = 1'b0;
    wait (link_queue.size() == 0 && prim_valid == 1'b0);
    repeat (10) @(negedge clk);
    wait_tiles(expected.size());
    repeat (100) @(negedge clk);
    if (expected.size() != 0) begin
      tile_errors++;
      report("TILE", $sformatf("%0d tiles still expected at the end", expected.size()));
    end

    $display("RESET LINK: %0d core resets, %0d link beats taken, %0d headers taken after a release, %0d tiles checked, clk %0.1f ns; errors: transfer in reset %0d, header after release %0d, tiles %0d",
             resets, beats_taken, headers_after_release, tiles_checked, clk_period, transfer_errors, header_errors,
             tile_errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
