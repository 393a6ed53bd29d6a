`timescale 1ns / 1ps

// The locked bench runs unchanged inside this wrapper, which prints the
// evaluation stage of each partition and every output port at each core
// clock edge. Values are sampled before the edge's own updates.
module eval_pass_trace_tb;

  hsr_tb bench ();

  longint edges = 0;

  function automatic string stage(input string name, input logic reset_n, input logic eval_valid,
                                  input logic [1:0] eval_pass, input logic [1:0] pass_index,
                                  input logic [7:0] old_covered, input logic [7:0] win,
                                  input logic [31:0] pixel_write);
    return $sformatf(" %s %b %b %h %h %h %h %h", name, reset_n, eval_valid, eval_pass, pass_index, old_covered, win,
                     pixel_write);
  endfunction

  `define LANE_BITS(part, signal) { \
    bench.dut.part.lane[7].u_lane.signal, bench.dut.part.lane[6].u_lane.signal, \
    bench.dut.part.lane[5].u_lane.signal, bench.dut.part.lane[4].u_lane.signal, \
    bench.dut.part.lane[3].u_lane.signal, bench.dut.part.lane[2].u_lane.signal, \
    bench.dut.part.lane[1].u_lane.signal, bench.dut.part.lane[0].u_lane.signal}

  `define STAGE(part) stage(`"part`", bench.dut.part.reset_n, bench.dut.part.eval_valid, bench.dut.part.eval_pass, \
    bench.dut.part.pass_index, `LANE_BITS(part, old_covered), `LANE_BITS(part, win), bench.dut.part.pixel_write)

  always @(posedge bench.clk) begin
    $display("TRACE %0d%s%s%s%s PORTS %b %b %b %b %b %h %h %b %h %h %h", edges,
             `STAGE(u_part0), `STAGE(u_part1), `STAGE(u_part2), `STAGE(u_part3),
             bench.rst_n, bench.prim_ready, bench.res_valid, bench.res_first, bench.res_last, bench.res_tile,
             bench.res_data, bench.cfg_ack, bench.cfg_rdata, bench.pt_out, bench.scan_out);
    edges <= edges + 1;
  end

endmodule
