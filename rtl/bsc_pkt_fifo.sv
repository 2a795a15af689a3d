// Packet FIFO from fabric_clk to core_clk
//
// Eight 64-bit entries are written on fabric_clk and read on core_clk, and
// the 4-bit Gray pointers cross through three-stage synchronizers. The entries
// have no reset, and the core half stops popping two or three core edges
// after the fabric_rst_n pin falls, so a word transferred after the fall never
// executes. The read pointer clears only on the fabric domain's synchronized
// reset, which also clears the write pointer, so a short pulse on the pin
// cannot put the two pointers out of step.

module bsc_pkt_fifo (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        fabric_rst_pin_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic [63:0] pkt_data,
    input  logic        pkt_valid,
    output logic        pkt_ready,

    output logic [63:0] read_data,
    output logic        read_valid,
    input  logic        read_pop,
    output logic        fabric_rst_synced_n
);

    logic [63:0] entry_word [8];
    logic [3:0]  read_gray;

    // Fabric half

    logic       core_rst_synced_n;
    logic [3:0] read_gray_synced;
    logic [3:0] write_binary;
    logic [3:0] write_gray;
    logic [3:0] write_binary_next;
    logic [3:0] write_gray_next;
    logic       push;
    logic       full_next;

    bsc_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_core_rst_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (core_rst_n),
        .q     (core_rst_synced_n)
    );

    bsc_sync #(
        .WIDTH  (4),
        .STAGES (3)
    ) u_read_gray_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    assign push = pkt_valid & pkt_ready;
    assign write_binary_next = write_binary + {3'd0, push};
    assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
    assign full_next = write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]};

    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (!core_rst_synced_n) begin
            write_binary <= '0;
            write_gray <= '0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
        end
    end

    // Ready
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            pkt_ready <= 1'b0;
        end else begin
            pkt_ready <= !full_next && core_rst_synced_n;
        end
    end

    // Entries
    for (genvar i = 0; i < 8; i++) begin : g_entry

        logic        entry_clk;
        logic [63:0] word;

        bsc_clock_gate u_gate (
            .clk       (fabric_clk),
            .enable    (push && write_binary[2:0] == 3'(i)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= pkt_data;
        end

        assign entry_word[i] = word;

    end

    // Core half

    logic [3:0] write_gray_synced;
    logic [3:0] read_binary;
    logic [3:0] read_binary_next;
    logic       pop;

    // Pops stop on the pin, ahead of any word transferred after the fall.
    // The read pointer clears only once the fabric half has reset, so that a
    // short pulse on the pin cannot clear one pointer without the other.
    logic fabric_pin_synced_n;
    logic fabric_clear_synced_n;

    bsc_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_fabric_rst_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (fabric_rst_pin_n),
        .q     (fabric_pin_synced_n)
    );

    bsc_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_fabric_clear_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (fabric_rst_n),
        .q     (fabric_clear_synced_n)
    );

    assign fabric_rst_synced_n = fabric_pin_synced_n & fabric_clear_synced_n;

    bsc_sync #(
        .WIDTH  (4),
        .STAGES (3)
    ) u_write_gray_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    assign read_valid = fabric_rst_synced_n & (read_gray != write_gray_synced);
    assign pop = read_pop & read_valid;
    assign read_binary_next = read_binary + 4'd1;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (!fabric_clear_synced_n) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // An entry is read only after its pointer has crossed, and it changes
    // only at a push into it, so it is stable while the decoder captures it.
    assign read_data = entry_word[read_binary[2:0]];

endmodule
