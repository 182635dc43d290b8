// ----------------------------------------------------------------------------
// ncf_corr_power.v  Stage-2 power of a block and its hold
// ----------------------------------------------------------------------------

module ncf_corr_power (
    input  wire        clk,
    input  wire        rst,
    input  wire        accumulate_clk,
    input  wire        resolve_clk,
    input  wire [15:0] samples,
    input  wire [3:0]  used,
    input  wire        accumulate_first,
    output reg         held
);

    // ------------------------------------------------------------------------
    // Squares, edge 2
    // ------------------------------------------------------------------------

    wire [4*7-1:0] squares;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire signed [3:0] sample;
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [7:0] square;
            /* verilator lint_on UNUSEDSIGNAL */

            assign sample                = samples[4*lane +: 4];
            assign square                = sample * sample;
            assign squares[7*lane +: 7] = used[lane] ? square[6:0] : 7'd0;
        end
    endgenerate

    wire [8:0] square_next;
    reg  [8:0] square_sum;

    assign square_next = {2'd0, squares[0 +: 7]} + {2'd0, squares[7 +: 7]} + {2'd0, squares[14 +: 7]} + {2'd0, squares[21 +: 7]};

    always @(posedge clk) begin
        if (rst)
            square_sum <= 9'd0;
        else
            square_sum <= square_next;
    end

    // ------------------------------------------------------------------------
    // Power sum, edge 3
    // ------------------------------------------------------------------------

    // Only P < 4096 and P >= 32768 matter, so the sum is kept to 15 bits in
    // carry-save form, and the carry that leaves bit 14 sets a flag that
    // stays for the block. All rows are nonnegative, so P is the pair's sum
    // plus 32768 for every such carry.
    reg  [14:0] power_sum;
    reg  [14:0] power_carry;
    reg         power_high;
    wire [14:0] own_sum;
    wire [14:0] own_carry;
    wire [14:0] next_sum;
    wire [14:0] next_carry;
    wire        overflow;

    assign own_sum   = accumulate_first ? 15'd0 : power_sum;
    assign own_carry = accumulate_first ? 15'd0 : power_carry;
    assign overflow  = own_sum[14] & own_carry[14];

    ncf_carry_save_adder #(.WIDTH(15)) u_accumulate (
        .a     (own_sum),
        .b     (own_carry),
        .c     ({6'd0, square_sum}),
        .sum   (next_sum),
        .carry (next_carry)
    );

    always @(posedge accumulate_clk) begin
        if (rst) begin
            power_sum   <= 15'd0;
            power_carry <= 15'd0;
            power_high  <= 1'b0;
        end else begin
            power_sum   <= next_sum;
            power_carry <= next_carry;
            power_high  <= overflow | (power_high & ~accumulate_first);
        end
    end

    // ------------------------------------------------------------------------
    // Hold decision, edge 4
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] power_total;
    /* verilator lint_on UNUSEDSIGNAL */

    ncf_prefix_adder #(.WIDTH(16)) u_resolve (
        .a        ({1'b0, power_sum}),
        .b        ({1'b0, power_carry}),
        .carry_in (1'b0),
        .sum      (power_total)
    );

    always @(posedge resolve_clk) begin
        if (rst)
            held <= 1'b0;
        else
            held <= power_high | power_total[15] | (power_total[15:12] == 4'd0);
    end

endmodule
