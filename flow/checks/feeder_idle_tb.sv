// Idle SRAM pins of one feeder, with reads of one half and writes elsewhere
`timescale 1ns / 1ps

module bsc_feeder_idle_tb;

    localparam int LANE = 1;
    localparam int ADDRESSES = 16;
    localparam int CYCLES = 2000;
    localparam int READ_LATENCY = 4;
    localparam int CAPTURE_STAGE = 2;
    localparam real HALF_PERIOD = 4.3475;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        read_valid = 1'b0;
    logic        read_half = 1'b0;
    logic [8:0]  read_address = '0;
    logic        capture_enable = 1'b0;
    logic        write_valid = 1'b0;
    logic [1:0]  write_lane = '0;
    logic        write_half = 1'b0;
    logic [8:0]  write_address = '0;
    logic        write_pol = 1'b0;
    logic [31:0] write_entry = '0;
    wire  [63:0] cal_data;

    bsc_sram_feeder #(
        .LANE (LANE)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .read_valid     (read_valid),
        .read_half      (read_half),
        .read_address   (read_address),
        .capture_enable (capture_enable),
        .write_valid    (write_valid),
        .write_lane     (write_lane),
        .write_half     (write_half),
        .write_address  (write_address),
        .write_pol      (write_pol),
        .write_entry    (write_entry),
        .cal_data       (cal_data)
    );

    always #(HALF_PERIOD) clk = ~clk;

    // Pins of both macros
    wire [1:0]   memory_enable = {dut.g_half[1].u_sram.memory_enable, dut.g_half[0].u_sram.memory_enable};
    wire [136:0] pins [2];
    assign pins[0] = {dut.g_half[0].u_sram.address, dut.g_half[0].u_sram.write_data, dut.g_half[0].u_sram.bit_mask};
    assign pins[1] = {dut.g_half[1].u_sram.address, dut.g_half[1].u_sram.write_data, dut.g_half[1].u_sram.bit_mask};

    // Contents and pending reads
    logic [63:0] memory [2][ADDRESSES];
    logic [63:0] expected [READ_LATENCY + 1];
    bit          expect_valid [READ_LATENCY + 1];

    int errors = 0;
    int idle_checked = 0;
    int reads_checked = 0;
    bit checking = 1'b0;

    // Idle pins
    // The pins are sampled at the falling edge, after the input registers
    // have settled, and an idle half must show the same pins as one cycle
    // before.
    logic [136:0] last_pins [2];
    always @(negedge clk) begin
        for (int half = 0; half < 2; half++) begin
            if (checking && !memory_enable[half]) begin
                idle_checked++;
                if (pins[half] !== last_pins[half]) begin
                    errors++;
                    if (errors <= 5)
                        $display("FAIL feeder idle pins: half %0d pins changed at %0t with memory_enable low (address %h to %h)",
                                 half, $time, last_pins[half][136:128], pins[half][136:128]);
                end
            end
            last_pins[half] = pins[half];
        end
    end

    // Read data
    always @(negedge clk) begin
        if (checking && expect_valid[READ_LATENCY]) begin
            reads_checked++;
            if (cal_data !== expected[READ_LATENCY]) begin
                errors++;
                if (errors <= 5)
                    $display("FAIL feeder idle pins: cal_data %h, expected %h at %0t",
                             cal_data, expected[READ_LATENCY], $time);
            end
        end
    end

    task automatic write_word(input int lane, input int half, input int address, input bit pol, input logic [31:0] entry);
        write_valid = 1'b1;
        write_lane = 2'(lane);
        write_half = 1'(half);
        write_address = 9'(address);
        write_pol = pol;
        write_entry = entry;
        if (lane == LANE) begin
            if (pol) memory[half][address][63:32] = entry;
            else memory[half][address][31:0] = entry;
        end
    endtask

    // One cycle of traffic, driven after a rising edge
    task automatic cycle(input int read_side, input int write_side);
        int address;
        bit read_now;

        read_now = ($urandom % 3) != 0;
        address = $urandom % ADDRESSES;
        read_valid = read_now;
        read_address = read_now ? 9'(address) : 9'($urandom);
        write_valid = 1'b0;
        write_lane = 2'($urandom);
        write_half = 1'($urandom);
        write_address = 9'($urandom);
        write_pol = 1'($urandom);
        write_entry = $urandom;

        // Writes to the other lanes every cycle, and to the written half of
        // this lane only in cycles without a read of that half
        if ($urandom % 4 != 0) begin
            write_word((LANE + 1 + $urandom % 3) % 4, $urandom % 2, $urandom % ADDRESSES, 1'($urandom), $urandom);
        end else if (!(read_now && read_side == write_side)) begin
            write_word(LANE, write_side, $urandom % ADDRESSES, 1'($urandom), $urandom);
        end

        for (int stage = READ_LATENCY; stage > 0; stage--) begin
            expected[stage] = expected[stage - 1];
            expect_valid[stage] = expect_valid[stage - 1];
        end
        expected[0] = memory[read_side][address];
        expect_valid[0] = read_now;
        capture_enable = expect_valid[CAPTURE_STAGE];
    endtask

    initial begin
        int seed;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        $timeformat(-9, 1, " ns", 0);
        for (int stage = 0; stage <= READ_LATENCY; stage++) expect_valid[stage] = 1'b0;

        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        // Fill both halves
        for (int half = 0; half < 2; half++) begin
            for (int address = 0; address < ADDRESSES; address++) begin
                for (int pol = 0; pol < 2; pol++) begin
                    @(posedge clk);
                    #1 write_word(LANE, half, address, 1'(pol), $urandom);
                end
            end
        end
        @(posedge clk);
        #1 write_valid = 1'b0;
        repeat (2) @(posedge clk);
        checking = 1'b1;

        // Reads of half 0 while half 1 stays idle, then the other way round
        for (int side = 0; side < 2; side++) begin
            read_half = 1'(side);
            for (int count = 0; count < CYCLES; count++) begin
                @(posedge clk);
                #1 cycle(side, side);
            end
            for (int flush = 0; flush <= READ_LATENCY; flush++) begin
                @(posedge clk);
                #1 cycle(side, side);
                read_valid = 1'b0;
                expect_valid[0] = 1'b0;
            end
        end

        if (idle_checked < CYCLES || reads_checked < CYCLES)
            $display("FAIL feeder idle pins: only %0d idle cycles and %0d reads were checked", idle_checked, reads_checked);
        else if (errors == 0)
            $display("PASS feeder idle pins: %0d idle cycles and %0d reads checked", idle_checked, reads_checked);
        else
            $display("FAIL feeder idle pins: %0d errors", errors);
        $display("feeder idle: end");
        $finish;
    end

endmodule
