`timescale 1ns / 1ps

module scan_shift_tb;

  // block, scan width and reset pins of the netlist under test
  `include "scan_shift_setup.svh"

  localparam realtime SHIFT_PERIOD = 50.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

`ifdef SCAN_SHIFT_TOP
  hsr_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .prim_valid(1'b0),
    .prim_sot(1'b0),
    .prim_data('0),
    .prim_ready(),
    .res_valid(),
    .res_first(),
    .res_last(),
    .res_tile(),
    .res_data(),
    .res_ready(1'b0),
    .pt_in('0),
    .pt_out(),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(),
    .cfg_rdata(),
    .scan_mode(scan_mode),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  hsr_part dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_mode(scan_mode),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .part_index(2'd0),
    .bc_valid(1'b0),
    .bc_start(1'b0),
    .bc_end(1'b0),
    .bc_data('0),
    .dr_pull(1'b0),
    .dr_valid(),
    .dr_data(),
    .pt_in('0),
    .pt_out()
  );
`endif

  // Both clocks shift at the same period. The register port clock rises
  // 10 ns after clk, so no edge of one clock meets an edge of the other.
  initial begin
    #20;
    forever begin
      clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      #(SHIFT_PERIOD / 2);
    end
  end

  initial begin
    #30;
    forever begin
      cfg_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      cfg_clk = 1'b0;
      #(SHIFT_PERIOD / 2);
    end
  end

  // reset and set pins must hold inactive through the whole shift
  bit watching = 1'b0;
  bit [RESET_PINS-1:0] asserted = '0;
  int first_asserted = -1;
  realtime first_time = 0;

  function automatic void watch_resets();
    for (int index = 0; index < RESET_PINS; index++) begin
      if (reset_pin[index] !== 1'b1) begin
        asserted[index] = 1'b1;
        if (first_asserted < 0) begin
          first_asserted = index;
          first_time = $realtime;
        end
      end
    end
  endfunction

  always @(reset_pin) begin
    if (watching) begin
      watch_resets();
    end
  end

  // chains, lengths and expected polarity
  int chains;
  int length [];
  bit invert [];
  int longest;
  int shifts;
  int flush_shifts;
  bit pattern [][];
  int first_known [];
  int flush_errors [];
  int random_errors [];
  int first_error [];
  int misses;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > SCAN_PORTS) begin
      $display("SCAN setup: +chains missing or out of range");
      $fatal(1);
    end
    length = new[chains];
    invert = new[chains];
    first_known = new[chains];
    flush_errors = new[chains];
    random_errors = new[chains];
    first_error = new[chains];
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN setup: +length%0d missing", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        value = 0;
      end
      invert[chain] = value != 0;
      first_known[chain] = -1;
      first_error[chain] = -1;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // a scan_mode of 0 in shift is a bad input, to see the reset watch fail
    if ($test$plusargs("scan_mode_low")) begin
      scan_mode = 1'b0;
    end

    // 0011 until every chain holds it, then random bits until the longest
    // chain has shown a full length of them
    flush_shifts = 4 * ((longest + 7) / 4);
    shifts = flush_shifts + 2 * longest + 32;
    pattern = new[chains];
    for (int chain = 0; chain < chains; chain++) begin
      pattern[chain] = new[shifts];
      for (int shift = 0; shift < shifts; shift++) begin
        if (shift < flush_shifts) begin
          pattern[chain][shift] = (shift % 4) >= 2;
        end else begin
          pattern[chain][shift] = $urandom_range(1);
        end
      end
    end

    #1;
    watching = 1'b1;
    watch_resets();

    // Shift n enters at the clock edges of cycle n. Bit n - length + 1
    // leaves at the chain's scan output after those edges.
    #9;
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      #30;
      for (int chain = 0; chain < chains; chain++) begin
        logic observed;
        int source;
        observed = scan_out[chain];
        source = shift - length[chain] + 1;
        if (first_known[chain] < 0 && !$isunknown(observed)) begin
          first_known[chain] = shift + 1;
        end
        if (source >= 0 && observed !== (pattern[chain][source] ^ invert[chain])) begin
          if (first_error[chain] < 0) begin
            first_error[chain] = shift;
          end
          if (source < flush_shifts) begin
            flush_errors[chain]++;
          end else begin
            random_errors[chain]++;
          end
        end
      end
      #20;
    end

    misses = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (first_error[chain] >= 0 || first_known[chain] != length[chain]) begin
        misses++;
      end
      if (first_error[chain] >= 0) begin
        $display("SCAN chain %0d length %0d first_known %0d flush_errors %0d random_errors %0d first at shift %0d",
                 chain, length[chain], first_known[chain], flush_errors[chain], random_errors[chain],
                 first_error[chain]);
      end else begin
        $display("SCAN chain %0d length %0d first_known %0d flush_errors 0 random_errors 0",
                 chain, length[chain], first_known[chain]);
      end
    end
    if (asserted != '0) begin
      misses++;
      $display("SCAN resets %0d watched %0d asserted, first %s at %0.1f ns", RESET_PINS, $countones(asserted),
               reset_pin_name(first_asserted), first_time);
    end else begin
      $display("SCAN resets %0d watched 0 asserted", RESET_PINS);
    end
    $display("SCAN done");
    if (misses > 0) begin
      $error("%0d scan misses", misses);
    end
    $finish;
  end

endmodule
