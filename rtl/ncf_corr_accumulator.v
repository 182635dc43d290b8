// ----------------------------------------------------------------------------
// ncf_corr_accumulator.v  Carry-save block sum of product rows
// ----------------------------------------------------------------------------

module ncf_corr_accumulator #(
    parameter        WIDTH    = 32,
    parameter        ROWS     = 2,
    parameter        EARLY    = 2,
    parameter        MIDDLE   = 2,
    parameter        INVERTED = 0,
    parameter [63:0] START    = 64'd0
) (
    input  wire                                       rst,
    input  wire                                       accumulate_clk,
    input  wire                                       accumulate_first,
    input  wire [ROWS*WIDTH-1:0]                      rows,
    output wire [((INVERTED != 0) ? 2 : 1)*WIDTH-1:0] accumulate_sum,
    output wire [((INVERTED != 0) ? 2 : 1)*WIDTH-1:0] accumulate_carry
);

    localparam [WIDTH-1:0] ACCUMULATE_START = START[WIDTH-1:0];
    localparam             LATE             = ROWS - EARLY;

    // The sum is held inverted, so that the flip-flops' inverted outputs
    // drive the ports without a gate
    reg  [WIDTH-1:0] held_sum_n;
    reg  [WIDTH-1:0] held_carry_n;
    wire [WIDTH-1:0] held_sum;
    wire [WIDTH-1:0] held_carry;

    assign held_sum   = ~held_sum_n;
    assign held_carry = ~held_carry_n;

    // The block's first cycle adds its rows to the start value in place of
    // the running sum
    wire [WIDTH-1:0] own_sum;
    wire [WIDTH-1:0] own_carry;

    assign own_sum   = accumulate_first ? ACCUMULATE_START : held_sum;
    assign own_carry = accumulate_first ? {WIDTH{1'b0}} : held_carry;

    // ------------------------------------------------------------------------
    // Compression
    // ------------------------------------------------------------------------

    // The first EARLY rows arrive before the others and are compressed with
    // the running sum to MIDDLE rows while the late rows settle. The sum is
    // kept modulo 2^WIDTH.
    wire [2*WIDTH-1:0] total_rows;

    generate
        if (LATE == 0) begin : g_single
            ncf_csa_tree #(.WIDTH(WIDTH), .ROWS(ROWS+2), .OUT_ROWS(2)) u_tree (
                .rows_in  ({own_carry, own_sum, rows}),
                .rows_out (total_rows)
            );
        end else begin : g_split
            wire [MIDDLE*WIDTH-1:0] middle_rows;

            if (EARLY == 0) begin : g_own_only
                assign middle_rows = {own_carry, own_sum};
            end else begin : g_early
                ncf_csa_tree #(.WIDTH(WIDTH), .ROWS(EARLY+2), .OUT_ROWS(MIDDLE)) u_early_tree (
                    .rows_in  ({own_carry, own_sum, rows[EARLY*WIDTH-1:0]}),
                    .rows_out (middle_rows)
                );
            end

            ncf_csa_tree #(.WIDTH(WIDTH), .ROWS(MIDDLE+LATE), .OUT_ROWS(2)) u_late_tree (
                .rows_in  ({rows[ROWS*WIDTH-1:EARLY*WIDTH], middle_rows}),
                .rows_out (total_rows)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Block sum, edge 3
    // ------------------------------------------------------------------------

    always @(posedge accumulate_clk) begin
        if (rst) begin
            held_sum_n   <= {WIDTH{1'b1}};
            held_carry_n <= {WIDTH{1'b1}};
        end else begin
            held_sum_n   <= ~total_rows[0 +: WIDTH];
            held_carry_n <= ~total_rows[WIDTH +: WIDTH];
        end
    end

    // A sum that running steps read negated is also given inverted. With
    // INVERTED at 2 a second set of flip-flops holds it true, so that this
    // heavily loaded port too comes straight from flip-flop outputs.
    generate
        if (INVERTED == 2) begin : g_twin
            reg [WIDTH-1:0] twin_sum;
            reg [WIDTH-1:0] twin_carry;

            always @(posedge accumulate_clk) begin
                if (rst) begin
                    twin_sum   <= {WIDTH{1'b0}};
                    twin_carry <= {WIDTH{1'b0}};
                end else begin
                    twin_sum   <= total_rows[0 +: WIDTH];
                    twin_carry <= total_rows[WIDTH +: WIDTH];
                end
            end

            assign accumulate_sum   = {~twin_sum, held_sum};
            assign accumulate_carry = {~twin_carry, held_carry};
        end else if (INVERTED == 1) begin : g_inverted
            assign accumulate_sum   = {~held_sum, held_sum};
            assign accumulate_carry = {~held_carry, held_carry};
        end else begin : g_plain
            assign accumulate_sum   = held_sum;
            assign accumulate_carry = held_carry;
        end
    endgenerate

endmodule
