// Sequential cell models for gate simulation

// The kit's models change a flop's output in the time step of its clock edge,
// so with zero-delay cells a flop behind a deeper clock branch would take its
// neighbour's new value. These models give every flop and latch output a
// 10 ps delay and keep the kit's state tables. The kit's second table for a
// clock that rises from X is left out, so such an edge keeps the stored
// value. The step into X has already turned a value that may change into X,
// and the simulation runs twice as fast without it.

`timescale 1ps/1ps

`ifndef SCAN_FLOP_TABLE
`define SCAN_FLOP_TABLE

// Rising-edge scan flop with inverted output, after the kit's SDFH function
// and its table for clock edges to and from X
primitive scan_flop_table (qn, clk, d, se, si);
  output qn;
  reg qn;
  input clk, d, se, si;
  table
  // clk  d se si : qn : qn+
    (01)  0  0  ? : ?  : 1;
    (01)  1  0  ? : ?  : 0;
    (01)  ?  1  0 : ?  : 1;
    (01)  ?  1  1 : ?  : 0;
    (01)  0  x  0 : ?  : 1;
    (01)  1  x  1 : ?  : 0;
    (0x)  0  0  ? : 1  : 1;
    (0x)  1  0  ? : 0  : 0;
    (0x)  ?  1  0 : 1  : 1;
    (0x)  ?  1  1 : 0  : 0;
    (0x)  0  x  0 : 1  : 1;
    (0x)  1  x  1 : 0  : 0;
    (1x)  0  0  ? : 1  : 1;
    (1x)  1  0  ? : 0  : 0;
    (1x)  ?  1  0 : 1  : 1;
    (1x)  ?  1  1 : 0  : 0;
    (1x)  0  x  0 : 1  : 1;
    (1x)  1  x  1 : 0  : 0;
    (?0)  ?  ?  ? : ?  : -;
    (x1)  ?  ?  ? : ?  : -;
     b    *  ?  ? : ?  : -;
     b    ?  *  ? : ?  : -;
     b    ?  ?  * : ?  : -;
  endtable
endprimitive

`endif

// Rising-edge flops
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  scan_flop_table #10 (QN, CLK, D, 1'b0, 1'b0);
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  scan_flop_table #10 (QN, CLK, D, 1'b0, 1'b0);
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  scan_flop_table #10 (QN, CLK, D, 1'b0, 1'b0);
endmodule

// Asynchronous reset and set flop
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  wire data_n, reset, set;
  not (data_n, D);
  not (reset, RESETN);
  not (set, SETN);
  altos_dff_sr_0 #10 (QN, 1'b0, CLK, data_n, reset, set, 1'bx);
endmodule

// Scan flops
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  scan_flop_table #10 (QN, CLK, D, SE, SI);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  scan_flop_table #10 (QN, CLK, D, SE, SI);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  scan_flop_table #10 (QN, CLK, D, SE, SI);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  scan_flop_table #10 (QN, CLK, D, SE, SI);
endmodule

// Latches, transparent while CLK is low (DLL) or high (DHL)
module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  wire open;
  not (open, CLK);
  altos_latch #10 (Q, 1'b0, open, D);
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  wire open;
  not (open, CLK);
  altos_latch #10 (Q, 1'b0, open, D);
endmodule

module DHLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  altos_latch #10 (Q, 1'b0, CLK, D);
endmodule

// Clock gate
// The enable latch has no delay because its output gates the clock in the
// same time step.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  wire open, enable, enable_held;
  not (open, CLK);
  or (enable, ENA, SE);
  altos_latch (enable_held, 1'b0, open, enable);
  and (GCLK, CLK, enable_held);
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
