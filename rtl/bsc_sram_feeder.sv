// Calibration SRAMs of one lane with their input, capture and bus registers
//
// Half h holds bins 2h and 2h + 1, with the word {pol 1 entry, pol 0 entry}
// of step k at address {bin[0], k}. A refresh reads one half, and the other
// half keeps its enables low unless a CAL_WRITE goes to it. The input
// registers sit beside the SRAM pins and the read half is captured there
// too, then the half select feeds the lane bus register that drives the
// tile's cal_data.

module bsc_sram_feeder #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Refresh reads
    input  logic        read_valid,
    input  logic        read_half,
    input  logic [8:0]  read_address,
    input  logic        capture_enable,

    // Calibration writes
    input  logic        write_valid,
    input  logic [1:0]  write_lane,
    input  logic        write_half,
    input  logic [8:0]  write_address,
    input  logic        write_pol,
    input  logic [31:0] write_entry,

    output logic [63:0] cal_data
);

    logic [63:0] captured [2];

    for (genvar half = 0; half < 2; half++) begin : g_half

        logic        read_here;
        logic        write_here;
        logic        memory_enable;
        logic        write_enable;
        logic        read_enable;
        logic [8:0]  address;
        logic [31:0] entry;
        logic [1:0]  pol_mask;
        logic [63:0] read_data;
        logic        address_clk;
        logic        entry_clk;
        logic        capture_clk;
        logic [63:0] capture;

        assign read_here = read_valid & (read_half == 1'(half));
        assign write_here = write_valid & (write_lane == 2'(LANE)) & (write_half == 1'(half));

        // Input registers
        // These change only at clock edges, and the reset that clears them
        // asserts at an edge too, so a reset never leaves a partial access at
        // the pins. Every SRAM keeps its own set beside its pins, and the
        // keep stops synthesis from merging the sets of SRAMs that see the
        // same request.
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                memory_enable <= 1'b0;
                write_enable <= 1'b0;
                read_enable <= 1'b0;
            end else begin
                memory_enable <= read_here | write_here;
                write_enable <= write_here;
                read_enable <= read_here;
            end
        end

        // Address, data and mask hold while the half is idle, because the
        // macro takes energy on every toggle of those pins even with A_MEN
        // low. A clock gate holds them, so that no enable multiplexer widens
        // the SRAM channel and the idle registers draw no clock energy.
        bsc_clock_gate u_address_gate (
            .clk       (clk),
            .enable    (read_here | write_here),
            .scan_en   (scan_en),
            .gated_clk (address_clk)
        );

        bsc_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (write_here),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        (* keep *)
        always_ff @(posedge address_clk or negedge rst_n) begin
            if (!rst_n) begin
                address <= '0;
            end else begin
                address <= read_here ? read_address : write_address;
            end
        end

        (* keep *)
        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
                pol_mask <= '0;
            end else begin
                entry <= write_entry;
                pol_mask <= {write_pol, !write_pol};
            end
        end

        bsc_sram_512x64 u_sram (
            .clk           (clk),
            .memory_enable (memory_enable),
            .write_enable  (write_enable),
            .read_enable   (read_enable),
            .address       (address),
            .write_data    ({entry, entry}),
            .bit_mask      ({{32{pol_mask[1]}}, {32{pol_mask[0]}}}),
            .read_data     (read_data)
        );

        // Capture at the pins
        bsc_clock_gate u_capture_gate (
            .clk       (clk),
            .enable    (capture_enable & (read_half == 1'(half))),
            .scan_en   (scan_en),
            .gated_clk (capture_clk)
        );

        always_ff @(posedge capture_clk or negedge rst_n) begin
            if (!rst_n) begin
                capture <= '0;
            end else begin
                capture <= read_data;
            end
        end

        assign captured[half] = capture;

    end

    // Half select and lane bus
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_data <= '0;
        end else begin
            cal_data <= read_half ? captured[1] : captured[0];
        end
    end

endmodule
