// ----------------------------------------------------------------------------
// ncf_tap_difference.v  Tap in effect from two running sums
// ----------------------------------------------------------------------------

module ncf_tap_difference #(
    parameter FIRST = 0
) (
    input  wire [17:0] whole,
    input  wire [17:0] previous_whole_inverted,
    output wire [13:0] tap
);

    localparam [13:0] TAP_MAX = 14'h1FFF;
    localparam [13:0] TAP_MIN = 14'h2000;

    // The whole part below comes inverted, from the flip-flops' inverted
    // outputs
    wire [18:0] difference;

    generate
        if (FIRST != 0) begin : g_first
            /* verilator lint_off UNUSEDSIGNAL */
            wire [17:0] unused_previous;
            /* verilator lint_on UNUSEDSIGNAL */

            assign unused_previous = previous_whole_inverted;
            assign difference      = {whole[17], whole};
        end else begin : g_above
            ncf_prefix_adder #(.WIDTH(19)) u_subtract (
                .a        ({whole[17], whole}),
                .b        ({previous_whole_inverted[17], previous_whole_inverted}),
                .carry_in (1'b1),
                .sum      (difference)
            );
        end
    endgenerate

    // Saturation
    wire overflow;

    assign overflow = (difference[18:13] != {6{difference[18]}});
    assign tap      = overflow ? (difference[18] ? TAP_MIN : TAP_MAX) : difference[13:0];

endmodule
