`timescale 1ns / 1ps

module lock_read_tb;

  import hsr_pkg::*;

  // The register port clock rises 2.5 ns after a clk edge, so no edge of
  // the two clocks meets another at the grade's periods.
  localparam realtime CFG_PERIOD = 40.0;
  localparam realtime CFG_OFFSET = 2.5;

  localparam int CORE_RESET_CYCLES = 6;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int READS = 64;
  localparam int ENABLE_WRITE_EVERY = 8;
  localparam int LOCKED_READS = 12;
  localparam int ACK_LIMIT = 16;
  localparam int IDLE_GAP = 3;
  localparam realtime TIMEOUT_NS = 1.0e6;

  localparam logic [15:0] READ_ADDRESSES [13] = '{
    ADDR_ID, ADDR_CTRL, ADDR_FAULT, ADDR_TILES, ADDR_OVERRUNS, ADDR_PARITY_ERRORS, ADDR_LAST_TAGGED,
    ADDR_SIG_TILE, ADDR_SIGNATURE, ADDR_SIG_COUNT, 16'h0028, 16'h0005, 16'hfffc
  };

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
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

  // clocks
  realtime clk_period = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #(CFG_OFFSET + CFG_PERIOD / 2);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  initial begin
    #(TIMEOUT_NS);
    trouble($sformatf("time-out at %0.1f ns", $realtime));
  end

  // verdicts
  task automatic mismatch(string message);
    $error("LOCK READ MISMATCH: %s", message);
    $display("TEST FAIL");
    $finish;
  endtask

  task automatic trouble(string message);
    $error("LOCK READ bench: %s", message);
    $display("TEST FAIL");
    $finish;
  endtask

  // register port
  int accesses = 0;

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited = 0;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        trouble($sformatf("no cfg_ack within %0d cfg_clk cycles for address %h", ACK_LIMIT, address));
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_wdata = '0;
    accesses++;
    repeat (IDLE_GAP) @(negedge cfg_clk);
  endtask

  task automatic cfg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    cfg_access(1'b1, address, data, rdata);
  endtask

  // expected values with the tile path idle since the core reset
  logic check_enable = 1'b1;
  logic lock = 1'b0;

  function automatic logic [31:0] expected_value(logic [15:0] address);
    case (address)
      ADDR_ID: return {16'h4853, 8'(PASSES), 8'(LANES)};
      ADDR_CTRL: return {29'd0, lock, 1'b0, check_enable};
      default: return 32'd0;
    endcase
  endfunction

  task automatic read_expect(logic [15:0] address, logic [31:0] data, string what);
    logic [31:0] rdata;
    cfg_access(1'b0, address, data, rdata);
    if (rdata !== expected_value(address)) begin
      mismatch($sformatf("register %h reads %h, expected %h, %s", address, rdata, expected_value(address), what));
    end
  endtask

  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    check_enable = 1'b1;
    lock = 1'b0;
  endtask

  int reads_bit2 = 0;
  int ctrl_reads_bit2 = 0;
  int enable_writes = 0;

  initial begin
    logic [31:0] wdata;
    logic [15:0] address;
    logic locked_enable;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (20) @(negedge clk);

    read_expect(ADDR_CTRL, '0, "after reset");

    // reads with write data, lock values on CTRL first
    for (int i = 0; i < READS; i++) begin
      case (i)
        0: wdata = 32'h4;
        1: wdata = 32'h5;
        2: wdata = 32'h7;
        3: wdata = 32'hffff_ffff;
        default: wdata = $urandom;
      endcase
      if (i % 2 == 0) wdata[2] = 1'b1;
      address = i < 4 ? ADDR_CTRL : READ_ADDRESSES[$urandom_range($size(READ_ADDRESSES) - 1)];
      if (wdata[2]) begin
        reads_bit2++;
        if (address == ADDR_CTRL) ctrl_reads_bit2++;
      end
      read_expect(address, wdata, $sformatf("read %0d with write data %h", i, wdata));
      read_expect(ADDR_CTRL, '0, $sformatf("after read %0d of %h with write data %h", i, address, wdata));

      // bit 0 must still follow a write
      if (i % ENABLE_WRITE_EVERY == ENABLE_WRITE_EVERY - 1) begin
        check_enable = ~check_enable;
        wdata = ($urandom & ~32'h7) | 32'(check_enable);
        cfg_write(ADDR_CTRL, wdata);
        enable_writes++;
        read_expect(ADDR_CTRL, '0, $sformatf("after a write of %h following read %0d", wdata, i));
      end
    end

    // real lock writes, once locked off and once locked on after a core reset
    for (int round = 0; round < 2; round++) begin
      locked_enable = round == 1;
      if (round == 1) begin
        reset_core();
        read_expect(ADDR_CTRL, '0, "after the core reset");
      end
      cfg_write(ADDR_CTRL, {29'd0, 1'b1, 1'b0, locked_enable});
      check_enable = locked_enable;
      lock = 1'b1;
      read_expect(ADDR_CTRL, '0, $sformatf("after the lock write, round %0d", round));
      for (int i = 0; i < LOCKED_READS; i++) begin
        address = i % 3 == 0 ? ADDR_CTRL : READ_ADDRESSES[$urandom_range($size(READ_ADDRESSES) - 1)];
        wdata = i < LOCKED_READS / 2 ? 32'h0 : $urandom;
        read_expect(address, wdata, $sformatf("locked read %0d with write data %h, round %0d", i, wdata, round));
        read_expect(ADDR_CTRL, '0, $sformatf("locked, after read %0d of %h, round %0d", i, address, round));
      end
      cfg_write(ADDR_CTRL, {31'd0, ~locked_enable});
      read_expect(ADDR_CTRL, '0, $sformatf("after a locked write of bit 0 with bit 2 clear, round %0d", round));
    end

    if (ctrl_reads_bit2 == 0 || reads_bit2 <= ctrl_reads_bit2 || enable_writes == 0) begin
      trouble($sformatf("%0d reads with bit 2 set, %0d of CTRL, %0d writes of bit 0", reads_bit2, ctrl_reads_bit2,
                        enable_writes));
    end
    $display("LOCK READ: %0d accesses, %0d reads with write data bit 2 set (%0d of CTRL, %0d of other addresses), %0d writes of CTRL bit 0, 2 lock rounds",
             accesses, reads_bit2, ctrl_reads_bit2, reads_bit2 - ctrl_reads_bit2, enable_writes);
    $display("TEST PASS");
    $finish;
  end

endmodule
