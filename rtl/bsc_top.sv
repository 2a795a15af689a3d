// Knysna-BSC top level
//
// Command words cross from fabric_clk through the packet FIFO to the decoder,
// which fills the shadow set and the tables. An accepted strobe commits the
// shadow set, and the refresh control then walks 256 steps per pass through
// the SRAM feeders, the four lane tiles and the output aligner. Every tile
// input comes straight from a register of this level and every tile output
// goes straight into the aligner.

module bsc_top #(
    parameter  int BEAMS_PER_PASS = bsc_config_pkg::BeamsPerPass,
    localparam int IndexBits = BEAMS_PER_PASS == 4 ? 8 : 9,
    localparam int BeamBits = 24 * BEAMS_PER_PASS,
    localparam int TileBits = 22 * BEAMS_PER_PASS
) (
    input  logic                 core_clk,
    input  logic                 core_rst_n,
    input  logic                 fabric_clk,
    input  logic                 fabric_rst_n,

    input  logic [63:0]          pkt_data,
    input  logic                 pkt_valid,
    output logic                 pkt_ready,

    input  logic                 refresh_strobe,

    output logic [351:0]         code_data,
    output logic [IndexBits-1:0] code_index,
    output logic                 code_valid,

    input  logic                 scan_en,
    input  logic                 test_mode,
    // scan_in[7:4] join the top's own chains after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]           scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]           scan_out
);

    // Resets
    // Each synchronized reset is also data to a synchronizer of the other
    // clock in the packet FIFO, and so is the fabric_rst_n pin.
    /* verilator lint_off SYNCASYNCNET */
    logic core_reset_n;
    logic fabric_reset_n;
    /* verilator lint_on SYNCASYNCNET */

    bsc_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_pin_n (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_reset_n)
    );

    bsc_reset_sync u_fabric_reset_sync (
        .clk       (fabric_clk),
        .rst_pin_n (fabric_rst_n),
        .test_mode (test_mode),
        .rst_n     (fabric_reset_n)
    );

    // Packet FIFO
    logic [63:0] fifo_data;
    logic        fifo_valid;
    logic        fifo_pop;
    logic        fabric_rst_synced_n;

    bsc_pkt_fifo u_pkt_fifo (
        .fabric_clk          (fabric_clk),
        .fabric_rst_n        (fabric_reset_n),
        .fabric_rst_pin_n    (fabric_rst_n),
        .core_clk            (core_clk),
        .core_rst_n          (core_reset_n),
        .scan_en             (scan_en),
        .pkt_data            (pkt_data),
        .pkt_valid           (pkt_valid),
        .pkt_ready           (pkt_ready),
        .read_data           (fifo_data),
        .read_valid          (fifo_valid),
        .read_pop            (fifo_pop),
        .fabric_rst_synced_n (fabric_rst_synced_n)
    );

    // Decoder
    logic        armed;
    logic        busy;
    logic        active_half;
    logic        arm_execute;
    logic [95:0] shadow_row_inc;
    logic [95:0] shadow_col_inc;
    logic [9:0]  shadow_temperature;
    logic [1:0]  shadow_bin;
    logic        cal_valid;
    logic [1:0]  cal_lane;
    logic        cal_half;
    logic [8:0]  cal_address;
    logic        cal_pol;
    logic [31:0] cal_entry;
    logic        taper_valid;
    logic        taper_axis;
    logic [4:0]  taper_index;
    logic [7:0]  taper_value;

    bsc_pkt_decoder u_pkt_decoder (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .scan_en             (scan_en),
        .fifo_data           (fifo_data),
        .fifo_valid          (fifo_valid),
        .fifo_pop            (fifo_pop),
        .fabric_rst_synced_n (fabric_rst_synced_n),
        .armed               (armed),
        .busy                (busy),
        .active_half         (active_half),
        .arm_execute         (arm_execute),
        .shadow_row_inc      (shadow_row_inc),
        .shadow_col_inc      (shadow_col_inc),
        .shadow_temperature  (shadow_temperature),
        .shadow_bin          (shadow_bin),
        .cal_valid           (cal_valid),
        .cal_lane            (cal_lane),
        .cal_half            (cal_half),
        .cal_address         (cal_address),
        .cal_pol             (cal_pol),
        .cal_entry           (cal_entry),
        .taper_valid         (taper_valid),
        .taper_axis          (taper_axis),
        .taper_index         (taper_index),
        .taper_value         (taper_value)
    );

    // Refresh control
    logic                 read_valid;
    logic [8:0]           read_address;
    logic                 capture_enable;
    logic [7:0]           taper_step;
    logic [BeamBits-1:0]  seed_row_inc;
    logic                 seed_row_start;
    logic                 seed_first_row;
    logic                 tile_step_valid;
    logic                 tile_row_start;
    logic [BeamBits-1:0]  tile_col_inc;
    logic [9:0]           tile_temperature;
    logic                 aligner_valid;
    logic [IndexBits-1:0] aligner_index;

    bsc_refresh_ctrl #(
        .BEAMS_PER_PASS (BEAMS_PER_PASS)
    ) u_refresh_ctrl (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .refresh_strobe      (refresh_strobe),
        .arm_execute         (arm_execute),
        .fabric_rst_synced_n (fabric_rst_synced_n),
        .shadow_row_inc      (shadow_row_inc),
        .shadow_col_inc      (shadow_col_inc),
        .shadow_temperature  (shadow_temperature),
        .shadow_bin          (shadow_bin),
        .armed               (armed),
        .busy                (busy),
        .active_half         (active_half),
        .read_valid          (read_valid),
        .read_address        (read_address),
        .capture_enable      (capture_enable),
        .taper_step          (taper_step),
        .seed_row_inc        (seed_row_inc),
        .seed_row_start      (seed_row_start),
        .seed_first_row      (seed_first_row),
        .tile_step_valid     (tile_step_valid),
        .tile_row_start      (tile_row_start),
        .tile_col_inc        (tile_col_inc),
        .tile_temperature    (tile_temperature),
        .aligner_valid       (aligner_valid),
        .aligner_index       (aligner_index)
    );

    // Taper
    logic [3:0][8:0] taper_sum;

    bsc_taper_table u_taper_table (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .write_valid (taper_valid),
        .write_axis  (taper_axis),
        .write_index (taper_index),
        .write_value (taper_value),
        .step        (taper_step),
        .taper_sum   (taper_sum)
    );

    // Lanes
    logic [3:0][63:0]         cal_data;
    logic [3:0][BeamBits-1:0] seed;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane

        bsc_sram_feeder #(
            .LANE (lane)
        ) u_sram_feeder (
            .clk            (core_clk),
            .rst_n          (core_reset_n),
            .scan_en        (scan_en),
            .read_valid     (read_valid),
            .read_half      (active_half),
            .read_address   (read_address),
            .capture_enable (capture_enable),
            .write_valid    (cal_valid),
            .write_lane     (cal_lane),
            .write_half     (cal_half),
            .write_address  (cal_address),
            .write_pol      (cal_pol),
            .write_entry    (cal_entry),
            .cal_data       (cal_data[lane])
        );

        bsc_row_seed #(
            .LANE           (lane),
            .BEAMS_PER_PASS (BEAMS_PER_PASS)
        ) u_row_seed (
            .clk       (core_clk),
            .rst_n     (core_reset_n),
            .row_inc   (seed_row_inc),
            .row_start (seed_row_start),
            .first_row (seed_first_row),
            .seed      (seed[lane])
        );

    end

    // Tiles
    // The instance array gives the instances u_tile[0] to u_tile[3], and
    // u_tile[L] takes slice L of every four-lane bus.
    logic [3:0][TileBits-1:0] tile_code;

    // The tile takes its beam count from the shared configuration, since a
    // hardened block is instantiated without parameter overrides.
    bsc_tile u_tile [3:0] (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .cal_data    (cal_data),
        .taper_sum   (taper_sum),
        .step_valid  (tile_step_valid),
        .row_start   (tile_row_start),
        .seed        (seed),
        .col_inc     (tile_col_inc),
        .temperature (tile_temperature),
        .code_data   (tile_code),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0])
    );

    // The top's own chains are stitched after placement
    assign scan_out[7:4] = 4'd0;

    // Output aligner
    bsc_output_aligner #(
        .BEAMS_PER_PASS (BEAMS_PER_PASS)
    ) u_output_aligner (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .scan_en    (scan_en),
        .tile_code  (tile_code),
        .step_valid (aligner_valid),
        .step_index (aligner_index),
        .code_data  (code_data),
        .code_index (code_index),
        .code_valid (code_valid)
    );

endmodule
