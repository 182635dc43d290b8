// ----------------------------------------------------------------------------
// ncf_tap_update.v  Rounded, saturated step of one running sum
// ----------------------------------------------------------------------------

module ncf_tap_update #(
    parameter FORMING = 1
) (
    input  wire [38:0] coarse_step,
    input  wire [2:0]  fine_shift,
    input  wire [25:0] running,
    input  wire        forming,
    input  wire [17:0] previous_whole,
    output wire [25:0] updated
);

    localparam [25:0] RUNNING_MAX = 26'h1FFFFFF;
    localparam [25:0] RUNNING_MIN = 26'h2000000;

    // The input is 2 H with one fraction bit, already shifted by the
    // multiple of 8 in the shift. Bit 0 of the window is the last bit shifted
    // out, and adding it equals adding 2^(s-1) before the shift. For a shift
    // up to 1 that bit is 0.
    wire [27:0] shifted;
    wire [26:0] step;
    wire        round_up;

    assign shifted  = coarse_step[{3'd0, fine_shift} +: 28];
    assign step     = shifted[27:1];
    assign round_up = shifted[0];

    // The step fits 27 bits when bits fine_shift+27 to 38 all equal the sign
    wire [38:27] sign_run;
    wire         step_in_range;

    assign sign_run[38] = 1'b1;

    genvar bit_index;
    generate
        for (bit_index = 27; bit_index < 38; bit_index = bit_index + 1) begin : g_sign_run
            assign sign_run[bit_index] = sign_run[bit_index+1] & (coarse_step[bit_index] == coarse_step[38]);
        end
    endgenerate

    assign step_in_range = sign_run[6'd27 + {3'd0, fine_shift}];

    // After a commit the running sum is formed by adding the whole part of
    // the one below, 256 floor(R_(k-1) / 256), which never saturates
    wire [27:0] addend;
    wire        carry_in;
    wire        stepping;

    generate
        if (FORMING != 0) begin : g_forming
            assign addend   = forming ? {{2{previous_whole[17]}}, previous_whole, 8'd0} : {step[26], step};
            assign carry_in = round_up & ~forming;
            assign stepping = ~forming;
        end else begin : g_stepping
            /* verilator lint_off UNUSEDSIGNAL */
            wire [18:0] unused_forming;
            /* verilator lint_on UNUSEDSIGNAL */

            assign unused_forming = {forming, previous_whole};
            assign addend         = {step[26], step};
            assign carry_in       = round_up;
            assign stepping       = 1'b1;
        end
    endgenerate

    // Add and saturate to 26 bits. A step beyond 27 bits saturates whatever
    // the running sum, since that is below 2^25.
    wire [27:0] total;
    wire        total_in_range;

    ncf_prefix_adder #(.WIDTH(28)) u_add (
        .a        ({{2{running[25]}}, running}),
        .b        (addend),
        .carry_in (carry_in),
        .sum      (total)
    );

    assign total_in_range = (total[27:25] == {3{total[25]}});

    assign updated = (stepping && !step_in_range) ? (coarse_step[38] ? RUNNING_MIN : RUNNING_MAX) :
                     !total_in_range              ? (total[27] ? RUNNING_MIN : RUNNING_MAX) :
                     total[25:0];

endmodule
