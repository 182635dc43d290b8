// ----------------------------------------------------------------------------
// ncf_corr_tap.v  Correlation, step and update of one tap
// ----------------------------------------------------------------------------

module ncf_corr_tap (
    input  wire        clk,
    input  wire        rst,
    input  wire        accumulate_clk,
    input  wire        resolve_clk,
    input  wire [47:0] residual,
    input  wire [23:0] booth,
    input  wire        accumulate_first,
    input  wire [17:0] correction,
    input  wire [27:0] control_sum,
    input  wire [27:0] control_carry,
    input  wire [4:0]  mu,
    input  wire [21:0] tap,
    output wire [21:0] updated_tap
);

    // ------------------------------------------------------------------------
    // Correlation
    // ------------------------------------------------------------------------

    // The stage-2 noise correction of the block starts the accumulator
    wire [27:0] accumulate_sum;
    wire [27:0] accumulate_carry;

    ncf_corr_accumulator u_accumulator (
        .clk              (clk),
        .rst              (rst),
        .accumulate_clk   (accumulate_clk),
        .residual         (residual),
        .booth            (booth),
        .accumulate_first (accumulate_first),
        .start_offset     ({{10{correction[17]}}, correction}),
        .accumulate_sum   (accumulate_sum),
        .accumulate_carry (accumulate_carry)
    );

    // ------------------------------------------------------------------------
    // Step, edge 4
    // ------------------------------------------------------------------------

    // g = acc + correction - acc_c, with the control sum negated as two
    // inverted rows plus 2. One +1 fills the empty low bit of a carry row and
    // the other is the adder's carry in.
    wire [27:0] negate_sum;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] negate_carry;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [27:0] step_sum;
    wire [27:0] step_carry;

    ncf_carry_save_adder #(.WIDTH(28)) u_negate_0 (
        .a     (accumulate_sum),
        .b     (accumulate_carry),
        .c     (~control_sum),
        .sum   (negate_sum),
        .carry (negate_carry)
    );

    ncf_carry_save_adder #(.WIDTH(28)) u_negate_1 (
        .a     (negate_sum),
        .b     ({negate_carry[27:1], 1'b1}),
        .c     (~control_carry),
        .sum   (step_sum),
        .carry (step_carry)
    );

    wire        [27:0] block_step;
    wire signed [36:0] widened_step;
    reg         [36:0] coarse_step;

    ncf_prefix_adder #(.WIDTH(28)) u_resolve (
        .a        (step_sum),
        .b        (step_carry),
        .carry_in (1'b1),
        .sum      (block_step)
    );

    // 256 g with one fraction bit for the rounding. The multiple of 8 in mu is
    // shifted out here already, which leaves edge 5 only the fine shift, the
    // add and the saturation.
    assign widened_step = {block_step, 9'd0};

    always @(posedge resolve_clk) begin
        if (rst)
            coarse_step <= 37'd0;
        else
            coarse_step <= widened_step >>> {mu[4:3], 3'd0};
    end

    // ------------------------------------------------------------------------
    // Central register update, edge 5
    // ------------------------------------------------------------------------

    ncf_tap_update u_update (
        .coarse_step (coarse_step),
        .fine_shift  (mu[2:0]),
        .tap         (tap),
        .updated_tap (updated_tap)
    );

endmodule
