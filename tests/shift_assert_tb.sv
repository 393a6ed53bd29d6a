`timescale 1ns / 1ps

module shift_assert_tb;

  import hsr_pkg::*;
  import hsr_model_pkg::*;
  import hsr_tb_pkg::*;

  localparam realtime CFG_PERIOD = 40.0;
  localparam realtime SHIFT_PERIOD = 50.0;
  localparam int SHIFT_CYCLES = 800;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int MAX_RECORDS = 12;
  localparam int TILES_AFTER = 24;
  localparam int QUEUE_LOW = 40;
  localparam int TILE_WAIT = 4000;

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
  logic res_ready = 1'b1;
  logic [PT_W-1:0] pt_in = '0;
  logic [PT_W-1:0] pt_out;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_W-1:0] scan_in = '0;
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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, started once both resets have fallen; both run at the shift
  // period in shift mode
  realtime clk_period = 12.0;
  bit clocks_on = 1'b0;
  bit shift_clocks = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #((shift_clocks ? SHIFT_PERIOD : clk_period) / 2);
      clk = 1'b1;
      #((shift_clocks ? SHIFT_PERIOD : clk_period) / 2);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #3.0;
    forever begin
      cfg_clk = 1'b1;
      #((shift_clocks ? SHIFT_PERIOD : CFG_PERIOD) / 2);
      cfg_clk = 1'b0;
      #((shift_clocks ? SHIFT_PERIOD : CFG_PERIOD) / 2);
    end
  end

  // checks
  int errors = 0;
  int tile_errors = 0;
  string where = "start";

  function automatic void report(string check, string message);
    errors++;
    if (errors <= 40) $display("ERROR %s at %0.1f ns (%s): %s", check, $realtime, where, message);
    if (errors == 40) $display("ERROR: further errors are not printed");
  endfunction

  task automatic trouble(string message);
    $display("ERROR SHIFT ASSERT bench: %s", message);
    $display("TEST FAIL");
    $finish;
  endtask

  initial begin
    #(2.0e6);
    trouble($sformatf("time-out at %0.1f ns", $realtime));
  end

  // model
  stimulus source = new();
  link_model link_in = new();
  tile_result expected[$];
  int out_index = 0;
  int tiles_checked = 0;
  int tiles_before = 0;
  int beats_taken = 0;
  realtime shift_start = 0.0;
  realtime shift_end = 0.0;
  int shift_cycles = 0;
  int shift_breaks = 0;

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

  // Transfers count only in functional mode with the core out of reset; the
  // model starts afresh after the reset that ends shift mode.
  bit checking = 1'b0;
  bit link_transfer = 1'b0;

  always @(posedge clk) begin
    bit drops[$];
    link_transfer = prim_valid === 1'b1 && prim_ready === 1'b1;
    if (checking && dut.core_reset_n === 1'b1) begin
      if (link_transfer) begin
        beats_taken++;
        link_in.beat(prim_sot, prim_data);
        while (link_in.closed.size() > 0) expected.push_back(resolve(link_in.closed.pop_front(), drops));
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) output_beat();
    end
  end

  // geometry side, a new beat after each transfer
  link_beat_t link_queue[$];
  bit streaming = 1'b0;
  bit shifting = 1'b0;

  function automatic void queue_tile();
    record_t records[$];
    int tile_x;
    int tile_y;
    tile_x = source.random_tile_x();
    tile_y = source.random_tile_y();
    source.random_records(records, tile_x, tile_y, source.urange(0, MAX_RECORDS));
    source.append_tile(link_queue, tile_x, tile_y, records.size(), records);
  endfunction

  function automatic logic [SCAN_W-1:0] random_scan();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [PT_W-1:0] random_pt();
    logic [PT_W-1:0] value;
    for (int i = 0; i < PT_W; i += 32) value[i +: 32] = $urandom;
    return value;
  endfunction

  // The functional inputs take random values in shift mode as well, since
  // the design's scan chains are stitched only in the layout and scan_in
  // alone would leave the RTL state close to the functional one.
  always @(negedge clk) begin
    if (shifting) begin
      scan_in = random_scan();
      prim_valid = $urandom_range(1, 0);
      prim_sot = $urandom_range(1, 0);
      prim_data = {$urandom, $urandom};
      res_ready = $urandom_range(1, 0);
      pt_in = random_pt();
    end else begin
      scan_in = '0;
      res_ready = 1'b1;
      if (streaming && link_queue.size() < QUEUE_LOW) queue_tile();
      if (link_transfer || !prim_valid) begin
        if (link_queue.size() > 0) begin
          prim_valid = 1'b1;
          prim_sot = link_queue[0].sot;
          prim_data = link_queue[0].data;
          void'(link_queue.pop_front());
        end else begin
          prim_valid = 1'b0;
          prim_sot = 1'b0;
          prim_data = '0;
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (shifting) begin
      cfg_req = $urandom_range(1, 0);
      cfg_we = $urandom_range(1, 0);
      cfg_addr = 16'(4 * $urandom_range(9, 0));
      cfg_wdata = $urandom & 32'hffff_fffb;
    end else begin
      cfg_req = 1'b0;
      cfg_we = 1'b0;
      cfg_addr = '0;
      cfg_wdata = '0;
    end
  end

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

  // assertion breaks
  // Each break forces the signals that one assertion reads, so that its
  // property is false for a few clk edges, and then releases them. In shift
  // mode only the assertion's own disable keeps it from failing. Partition 0
  // stands for all four.
  localparam int BREAK_START = 100;
  localparam int BREAK_CYCLES = 4;
  localparam int BREAK_GAP = 3;
  int breaks = 0;

  task automatic keep_broken(string scope);
    realtime start;
    start = $realtime;
    breaks++;
    repeat (BREAK_CYCLES) @(negedge clk);
    $display("SHIFT ASSERT break %s from %0.1f to %0.1f ns", scope, start, $realtime);
  endtask

  task automatic rest();
    repeat (BREAK_GAP) @(negedge clk);
  endtask

  task automatic break_drain();
    force dut.u_part0.u_drain.load = 1'b1;
    force dut.u_part0.u_drain.busy = 1'b1;
    keep_broken("u_drain.drain_load_free");
    release dut.u_part0.u_drain.load;
    release dut.u_part0.u_drain.busy;
    rest();

    force dut.u_part0.u_drain.pull_pin = 1'b1;
    force dut.u_part0.u_drain.busy = 1'b0;
    keep_broken("u_drain.drain_pull_beat");
    release dut.u_part0.u_drain.pull_pin;
    release dut.u_part0.u_drain.busy;
    rest();
  endtask

  task automatic break_part_setup();
    force dut.u_part0.u_setup.pin_valid = 1'b1;
    force dut.u_part0.u_setup.pin_start = 1'b1;
    keep_broken("u_setup.broadcast_one_event");
    release dut.u_part0.u_setup.pin_valid;
    release dut.u_part0.u_setup.pin_start;
    rest();

    force dut.u_part0.u_setup.pin_end = 1'b1;
    force dut.u_part0.u_setup.tile_open = 1'b0;
    keep_broken("u_setup.broadcast_framed");
    release dut.u_part0.u_setup.pin_end;
    release dut.u_part0.u_setup.tile_open;
    rest();

    force dut.u_part0.u_setup.pin_start = 1'b1;
    force dut.u_part0.u_setup.tile_open = 1'b1;
    keep_broken("u_setup.broadcast_start_closed");
    release dut.u_part0.u_setup.pin_start;
    release dut.u_part0.u_setup.tile_open;
    rest();

    force dut.u_part0.u_setup.pin_valid = 1'b1;
    force dut.u_part0.u_setup.setup_busy = 1'b1;
    force dut.u_part0.u_setup.setup_pass = '0;
    keep_broken("u_setup.broadcast_spacing");
    release dut.u_part0.u_setup.pin_valid;
    release dut.u_part0.u_setup.setup_busy;
    release dut.u_part0.u_setup.setup_pass;
    rest();

`ifdef LP_SOURCE
    force dut.u_part0.u_setup.pin_valid = 1'b1;
    force dut.u_part0.u_setup.pin_data = '0;
    @(negedge clk);
    force dut.u_part0.u_setup.pin_data = '1;
    keep_broken("u_setup.pin_data_held");
    release dut.u_part0.u_setup.pin_valid;
    release dut.u_part0.u_setup.pin_data;
    rest();
`endif
  endtask

  task automatic break_merger();
    // longer than the drain round trip
    force dut.u_merger.dr_pull = '0;
    force dut.u_merger.capture_valid = '1;
    keep_broken("u_merger.a_drain_latency");
    release dut.u_merger.dr_pull;
    release dut.u_merger.capture_valid;
    rest();

    force dut.u_merger.tile_done = 1'b1;
    force dut.u_merger.busy = 1'b1;
    keep_broken("u_merger.a_end_drain_free");
    release dut.u_merger.tile_done;
    release dut.u_merger.busy;
    rest();

    force dut.u_merger.fifo_write = 1'b1;
    force dut.u_merger.fifo_count = 3'(dut.u_merger.FIFO_DEPTH);
    force dut.u_merger.pop = 1'b0;
`ifdef LP_SOURCE
    force dut.u_merger.popped = 1'b0;
`endif
    keep_broken("u_merger.a_fifo_room");
    release dut.u_merger.fifo_write;
    release dut.u_merger.fifo_count;
    release dut.u_merger.pop;
`ifdef LP_SOURCE
    release dut.u_merger.popped;
`endif
    rest();
  endtask

  task automatic break_loader();
`ifdef LP_SOURCE
    force dut.u_loader.prim_valid = 1'b1;
    force dut.u_loader.prim_ready = 1'b1;
    force dut.u_loader.arrive = 1'b0;
    keep_broken("u_loader.a_link_capture");
    release dut.u_loader.prim_valid;
    release dut.u_loader.prim_ready;
    release dut.u_loader.arrive;
    rest();

    force dut.u_loader.arrive = 1'b1;
    force dut.u_loader.skid_valid = 2'b11;
    keep_broken("u_loader.a_skid_room");
    release dut.u_loader.arrive;
    release dut.u_loader.skid_valid;
    rest();
`endif

    force dut.u_loader.header_in = 1'b1;
    force dut.u_loader.state = dut.u_loader.HEADER_DUE;
    force dut.u_loader.bank_loaded = 2'b11;
    keep_broken("u_loader.a_header_bank_free");
    release dut.u_loader.header_in;
    release dut.u_loader.state;
    release dut.u_loader.bank_loaded;
    rest();

    force dut.u_loader.loaded_set = 2'b01;
    force dut.u_loader.bank_loaded = 2'b01;
    keep_broken("u_loader.a_close_free");
    release dut.u_loader.loaded_set;
    release dut.u_loader.bank_loaded;
    rest();
  endtask

  task automatic break_sequencer();
    force dut.u_sequencer.send_start = 1'b1;
    force dut.u_sequencer.stage_full = 1'b1;
    force dut.u_sequencer.tile_count = '0;
    keep_broken("u_sequencer.a_start_stage");
    release dut.u_sequencer.send_start;
    release dut.u_sequencer.stage_full;
    release dut.u_sequencer.tile_count;
    rest();

    force dut.u_sequencer.send_record = 1'b1;
    keep_broken("u_sequencer.a_slot_spacing");
    release dut.u_sequencer.send_record;
    rest();

    force dut.u_sequencer.read_pipe = 4'b0100;
    force dut.u_sequencer.stage_full = 1'b1;
    force dut.u_sequencer.send_record = 1'b0;
    keep_broken("u_sequencer.a_stage_free");
    release dut.u_sequencer.read_pipe;
    release dut.u_sequencer.stage_full;
    release dut.u_sequencer.send_record;
    rest();
  endtask

  task automatic break_store();
    force dut.u_store.write_enable = 1'b1;
    force dut.u_store.read_enable = 1'b1;
    force dut.u_store.write_address = '0;
    force dut.u_store.read_address = '0;
    keep_broken("u_store.a_bank_apart");
    release dut.u_store.write_enable;
    release dut.u_store.read_enable;
    release dut.u_store.write_address;
    release dut.u_store.read_address;
    rest();

    // the read data is checked two cycles on
    force dut.u_store.read_enable = 1'b1;
    force dut.u_store.u_sram0.read_data = '1;
    keep_broken("u_store.a_spare_zero");
    release dut.u_store.read_enable;
    release dut.u_store.u_sram0.read_data;
    rest();
  endtask

  task automatic break_watchdog();
    force dut.u_sequencer.u_watchdog.count = 8'hff;
    keep_broken("u_watchdog.a_tile_cap");
    release dut.u_sequencer.u_watchdog.count;
    rest();
  endtask

  task automatic break_units();
    break_drain();
    break_part_setup();
    break_merger();
    break_loader();
    break_sequencer();
    break_store();
    break_watchdog();
  endtask

  // both resets, at least their minimum lengths, with the functional clocks
  task automatic reset_both();
    fork
      begin
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        cfg_rst_n = 1'b0;
        repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    wait (dut.core_reset_n === 1'b1);
    @(negedge clk);
  endtask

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
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait (dut.core_reset_n === 1'b1);
    @(negedge clk);

    // tiles in flight
    where = "functional, before shift";
    checking = 1'b1;
    streaming = 1'b1;
    wait_tiles(4);
    repeat (source.urange(0, 200)) @(negedge clk);
    tiles_before = tiles_checked;

    // shift mode
    where = "shift";
    checking = 1'b0;
    streaming = 1'b0;
    link_queue.delete();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    shift_clocks = 1'b1;
    shifting = 1'b1;
    shift_start = $realtime;
    fork
      repeat (SHIFT_CYCLES) @(negedge clk);
      begin
        repeat (BREAK_START) @(negedge clk);
        break_units();
      end
    join
    shift_end = $realtime;
    shift_cycles = int'((shift_end - shift_start) / SHIFT_PERIOD);
    shift_breaks = breaks;

    // back to functional mode through a reset of both domains
    where = "reset after shift";
    shifting = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    shift_clocks = 1'b0;
    prim_valid = 1'b0;
    prim_sot = 1'b0;
    prim_data = '0;
    pt_in = '0;
    reset_both();

    where = "functional, after shift";
    link_in.reset();
    expected.delete();
    out_index = 0;
    checking = 1'b1;
    streaming = 1'b1;
    wait_tiles(TILES_AFTER);
    streaming = 1'b0;
    wait (link_queue.size() == 0 && prim_valid == 1'b0);
    repeat (10) @(negedge clk);
    wait_tiles(expected.size());
    repeat (50) @(negedge clk);
    if (expected.size() != 0) begin
      tile_errors++;
      report("TILE", $sformatf("%0d tiles still expected at the end", expected.size()));
    end

    // the same breaks in functional mode, only for the bad-input run
    if ($test$plusargs("break_after_shift")) begin
      where = "functional, assertions broken";
      checking = 1'b0;
      break_units();
    end

    $display("SHIFT ASSERT: %0d tiles checked before shift mode and %0d after it, %0d shift cycles from %0.1f to %0.1f ns, %0d assertion breaks in shift mode and %0d after it, %0d link beats, clk %0.1f ns; errors: tiles %0d",
             tiles_before, tiles_checked - tiles_before, shift_cycles, shift_start, shift_end, shift_breaks,
             breaks - shift_breaks, beats_taken, clk_period, tile_errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
