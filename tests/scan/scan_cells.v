// ----------------------------------------------------------------------------
// scan_cells.v  Sequential kit cells for two-state netlist simulation
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

// The kit's flop models are built on UDP tables, which Verilator cannot
// read. Each output changes 50 ps after the edge, so a flop on a gated or
// buffered clock still samples the value from before the edge.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= #0.05 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= #0.05 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= #0.05 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= #0.05 ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input      D, CLK;

    always @(posedge CLK)
        QN <= #0.05 ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input      D, CLK;

    always @(posedge CLK)
        QN <= #0.05 ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input      D, CLK;

    always @(posedge CLK)
        QN <= #0.05 ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input      D, RESETN, SETN, CLK;

    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!SETN)
            QN <= #0.05 1'b0;
        else if (!RESETN)
            QN <= #0.05 1'b1;
        else
            QN <= #0.05 ~D;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule
