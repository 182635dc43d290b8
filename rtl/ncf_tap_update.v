// ----------------------------------------------------------------------------
// ncf_tap_update.v  Rounded, saturated LMS step of one central tap
// ----------------------------------------------------------------------------

module ncf_tap_update (
    input  wire [36:0] coarse_step,
    input  wire [2:0]  fine_shift,
    input  wire [21:0] tap,
    output wire [21:0] updated_tap
);

    localparam [21:0] TAP_MAX = 22'h1FFFFF;
    localparam [21:0] TAP_MIN = 22'h200000;

    // The input is 256 g with one fraction bit, already shifted by the
    // multiple of 8 in mu. Bit 0 of the result is the last bit shifted out,
    // and adding it equals adding 2^(mu-1) before the shift. For mu up to 8
    // that bit is 0, as the low byte of 256 g is.
    wire [23:0] shifted;
    wire [22:0] step;
    wire        round_up;

    assign shifted  = coarse_step[{3'd0, fine_shift} +: 24];
    assign step     = shifted[23:1];
    assign round_up = shifted[0];

    // The step fits 23 bits when bits fine_shift+23 to 36 all equal the sign
    wire [36:23] sign_run;
    wire         step_in_range;

    assign sign_run[36] = 1'b1;

    genvar bit_index;
    generate
        for (bit_index = 23; bit_index < 36; bit_index = bit_index + 1) begin : g_sign_run
            assign sign_run[bit_index] = sign_run[bit_index+1] & (coarse_step[bit_index] == coarse_step[36]);
        end
    endgenerate

    assign step_in_range = sign_run[6'd23 + {3'd0, fine_shift}];

    // Add and saturate to the 22 bits of the central register. A step beyond
    // 23 bits saturates whatever the tap, since the tap is below 2^21.
    wire [23:0] total;
    wire        total_in_range;

    ncf_prefix_adder #(.WIDTH(24)) u_add (
        .a        ({{2{tap[21]}}, tap}),
        .b        ({step[22], step}),
        .carry_in (round_up),
        .sum      (total)
    );

    assign total_in_range = (total[23:21] == {3{total[21]}});

    assign updated_tap = !step_in_range  ? (coarse_step[36] ? TAP_MIN : TAP_MAX) :
                         !total_in_range ? (total[23] ? TAP_MIN : TAP_MAX) :
                         total[21:0];

endmodule
