// Row seeds of one lane
//
// Lane L works on rows L, L + 4, L + 8 and so on, so its seed of beam b
// starts at L * row_inc(b) on the first row of a pass and steps by
// 4 * row_inc(b) at every later row start. Each seed changes at the edge that
// presents its row's first step to the tile and holds until the next row.

module bsc_row_seed #(
    parameter  int LANE = 0,
    parameter  int BEAMS_PER_PASS = 4,
    localparam int BeamBits = 24 * BEAMS_PER_PASS
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [BeamBits-1:0] row_inc,
    input  logic                row_start,
    input  logic                first_row,
    output logic [BeamBits-1:0] seed
);

    for (genvar beam = 0; beam < BEAMS_PER_PASS; beam++) begin : g_beam

        logic [23:0] increment;
        logic [23:0] step;
        logic [23:0] next_value;
        logic [23:0] value;

        assign increment = row_inc[24*beam +: 24];
        assign step = {increment[21:0], 2'b00};

        if (LANE == 3) begin : g_through_step
            // Lane 3 starts at -row_inc and takes its first step at once,
            // since 3 * row_inc would need an adder of its own on the long
            // path from the refresh control. The +1 of the negation is the
            // step adder's carry in.
            logic [23:0] base;
            assign base = first_row ? ~increment : value;
            assign next_value = base + step + 24'(first_row);
        end else begin : g_direct
            assign next_value = first_row ? increment * 24'(LANE) : value + step;
        end

        // The low seed bits of lanes 1 and 2 follow the same logic, and the
        // keep holds them apart so that each lane's seeds stay beside its tile.
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else if (row_start) begin
                value <= next_value;
            end
        end

        assign seed[24*beam +: 24] = value;

    end

endmodule
