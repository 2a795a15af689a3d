// Fabric reset alone on bsc_top: words taken during a drain, words sent just after the fall, and short pulses
`timescale 1ns / 1ps

module bsc_fabric_reset_tb;

    localparam longint CORE_PERIOD = 8695;
    localparam longint CORE_HIGH = 4347;
    localparam longint FABRIC_PERIOD = 20000;
    localparam longint RESET_LENGTH = 200000;
    localparam longint DRAIN_SPAN = 240000;
    localparam int DRAIN_TRIALS = 64;
    localparam int BACKLOG = 9;
    localparam int BEHIND_ARM = 16;
    localparam int PHASES = 12;
    localparam int OFFSETS = 12;
    localparam int STROBE_HOLD = 40;
    localparam int CODE_MARGIN = 24;
    localparam int READY_LIMIT = 40;
    localparam int FAIL_LIMIT = 6;
    localparam int SHORT_DRAIN_TRIALS = 64;
    localparam int SHORT_IDLE_TRIALS = 192;
    localparam int SESSION_TRIALS = 16;
    localparam longint SHORT_MIN = 2000;
    localparam longint SHORT_MAX = 190000;
    localparam longint FOCUS_MIN = 10000;
    localparam longint FOCUS_MAX = 80000;
    localparam int AFTER_WORDS = 4;
    localparam int TAKE_LIMIT = 60;
    localparam int SHORT_MISSED = 4;
    localparam int ALONE_DRAIN_TRIALS = 16;
    localparam int ALONE_IDLE_TRIALS = 16;
    localparam int ALONE_MIN = 20;
    localparam longint ALONE_MIN_LENGTH = 1000;
    localparam longint ALONE_MAX_LENGTH = 8000;
    localparam int ALONE_DRAIN_EDGES = 8;
    localparam longint EDGE_MARGIN = 200;

    localparam logic [3:0] OP_SET_BEAM = 4'd1;
    localparam logic [3:0] OP_SET_TEMP = 4'd2;
    localparam logic [3:0] OP_ARM = 4'd3;
    localparam logic [3:0] OP_CAL_WRITE = 4'd4;

    localparam int SETUP = 0;
    localparam int DRAIN = 1;
    localparam int WINDOW = 2;
    localparam int SHORT = 3;

    localparam int SHORT_DRAIN = 0;
    localparam int SHORT_IDLE = 1;
    localparam int ALONE_DRAIN = 2;
    localparam int ALONE_IDLE = 3;

    // Ports
    logic         core_clk = 1'b0;
    logic         fabric_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         fabric_rst_n = 1'b0;
    logic [63:0]  pkt_data = '0;
    logic         pkt_valid = 1'b0;
    wire          pkt_ready;
    logic         refresh_strobe = 1'b0;
    wire  [351:0] code_data;
    wire  [7:0]   code_index;
    wire          code_valid;
    wire  [7:0]   scan_out;

    bsc_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .fabric_clk     (fabric_clk),
        .fabric_rst_n   (fabric_rst_n),
        .pkt_data       (pkt_data),
        .pkt_valid      (pkt_valid),
        .pkt_ready      (pkt_ready),
        .refresh_strobe (refresh_strobe),
        .code_data      (code_data),
        .code_index     (code_index),
        .code_valid     (code_valid),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    // Random numbers
    longint unsigned random_state = 64'd1;

    function automatic longint unsigned random64();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function automatic longint below(longint limit);
        return longint'(random64() % longint'(limit));
    endfunction

    // Random value in slot index of count equal slots over span
    function automatic longint stratified(int index, int count, longint span);
        return (longint'(index) * span + below(span)) / count;
    endfunction

    // Clocks
    // The core clock's low phase is stretched once on request, so that its
    // rising edges fall on core_align modulo the period from then on.
    longint core_align = -1;

    initial begin
        longint shift;
        #((CORE_PERIOD - CORE_HIGH) / 1000.0);
        forever begin
            core_clk = 1'b1;
            #(CORE_HIGH / 1000.0);
            core_clk = 1'b0;
            shift = 0;
            if (core_align >= 0) begin
                shift = (core_align - (now_ps() + CORE_PERIOD - CORE_HIGH)) % CORE_PERIOD;
                if (shift < 0)
                    shift += CORE_PERIOD;
                core_align = -1;
            end
            #((CORE_PERIOD - CORE_HIGH + shift) / 1000.0);
        end
    end

    always #(FABRIC_PERIOD / 2000.0) fabric_clk = ~fabric_clk;

    // Host
    logic [63:0] host_queue [$];
    bit          host_on = 1'b0;

    always @(negedge fabric_clk) begin
        if (host_on && host_queue.size() != 0) begin
            pkt_valid <= 1'b1;
            pkt_data <= host_queue[0];
        end else begin
            pkt_valid <= 1'b0;
            pkt_data <= random64();
        end
    end

    // Transfers since the last clear
    logic [63:0] sent_word [$];
    longint      sent_time [$];
    bit          sent_taken [$];
    longint      cleared_time = 0;

    always @(posedge fabric_clk) begin
        if (pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
            sent_word.push_back(pkt_data);
            sent_time.push_back(now_ps());
            sent_taken.push_back(1'b0);
            if (host_queue.size() != 0)
                void'(host_queue.pop_front());
        end
    end

    // Results
    int     scenario = SETUP;
    string  scenario_name [4] = '{"setup", "drain", "window", "short"};
    int     failures [4] = '{0, 0, 0, 0};
    int     printed [4] = '{0, 0, 0, 0};
    bit     trial_failed = 1'b0;
    bit     trial_reported [2] = '{1'b0, 1'b0};
    string  trial_note = "";

    function automatic void start_trial(int name, string note);
        scenario = name;
        trial_note = note;
        trial_failed = 1'b0;
        trial_reported = '{1'b0, 1'b0};
    endfunction

    // A trial reports its first failure, and the first one seen at the
    // ports (observed 1) as well.
    function automatic void fail(string message, int observed = 0);
        if (trial_reported[observed])
            return;
        trial_reported[observed] = 1'b1;
        if (!trial_failed)
            failures[scenario]++;
        trial_failed = 1'b1;
        if (printed[scenario] < 2 * FAIL_LIMIT) begin
            printed[scenario]++;
            $display("FAIL fabric reset %s: %s, %s", scenario_name[scenario], message, trial_note);
        end
    endfunction

    // Words taken by the decoder
    // In the drain every word taken must be the next one that the host sent,
    // and from the fall on only one sent before the fall. In the window a
    // taken word must still be one that the host sent. Around a short pulse
    // words may be lost, so a taken word need only come later in the
    // transfers than the word taken before it.
    bit     watching = 1'b0;
    longint fall_time = -1;
    int     next_take = 0;
    int     takes_after_fall = 0;
    bit     head_is_window = 1'b0;
    string  window_name = "";
    int     window_edge = 0;

    function automatic string on_off(bit value);
        if (value)
            return "on";
        return "off";
    endfunction

    longint pulse_length = 0;

    function automatic string fall_text();
        if (fall_time < 0 && scenario == SHORT)
            return "before the pulse";
        if (fall_time < 0)
            return "before the fall";
        if (scenario == SHORT)
            return $sformatf("fabric_rst_n low for %0.3f ns from %t", pulse_length / 1000.0, fall_time / 1000.0);
        return $sformatf("fabric_rst_n fell at %t", fall_time / 1000.0);
    endfunction

    int short_takes = 0;

    function automatic void check_short_take(logic [63:0] word);
        int found;

        found = -1;
        for (int i = next_take; i < sent_word.size() && found < 0; i++)
            if (sent_word[i] === word)
                found = i;
        if (found >= 0) begin
            sent_taken[found] = 1'b1;
            next_take = found + 1;
            if (fall_time >= 0 && now_ps() > fall_time)
                takes_after_fall++;
            short_takes++;
            return;
        end

        for (int i = 0; i < next_take && found < 0; i++)
            if (sent_word[i] === word)
                found = i;
        if (found >= 0 && sent_taken[found])
            fail($sformatf("decoder took word %0d %h again at %t, transferred at %t, %s",
                           found, word, $realtime, sent_time[found] / 1000.0, fall_text()));
        else if (found >= 0)
            fail($sformatf("decoder took word %0d %h at %t after word %0d, transferred at %t and %t, %s",
                           found, word, $realtime, next_take - 1, sent_time[found] / 1000.0,
                           sent_time[next_take - 1] / 1000.0, fall_text()));
        else
            fail($sformatf("decoder took %h at %t, which the host has not transferred since %t, %s",
                           word, $realtime, cleared_time / 1000.0, fall_text()));
    endfunction

    function automatic void check_take(logic take, logic [63:0] word);
        bit expected;

        if (take === 1'b0)
            return;
        if (take !== 1'b1) begin
            fail($sformatf("u_pkt_decoder.take is %b at %t", take, $realtime));
            return;
        end

        if (scenario == SHORT) begin
            check_short_take(word);
            return;
        end

        expected = next_take < sent_word.size() && sent_word[next_take] === word;
        if (fall_time >= 0 && now_ps() > fall_time)
            takes_after_fall++;

        if (expected && scenario == DRAIN && fall_time >= 0 && sent_time[next_take] > fall_time) begin
            fail($sformatf("decoder took word %0d %h at %t, transferred at %t after fabric_rst_n fell at %t",
                           next_take, word, $realtime, sent_time[next_take] / 1000.0, fall_time / 1000.0));
        end else if (expected) begin
            head_is_window = scenario == WINDOW;
            next_take++;
        end else if (next_take < sent_word.size()) begin
            fail($sformatf("decoder took %h at %t, expected word %0d %h transferred at %t, %s",
                           word, $realtime, next_take, sent_word[next_take], sent_time[next_take] / 1000.0,
                           fall_text()));
        end else begin
            fail($sformatf("decoder took %h at %t after all %0d words that the host sent, %s",
                           word, $realtime, sent_word.size(), fall_text()));
        end
    endfunction

    function automatic void check_window(logic execute, logic arm_execute);
        string sent;

        if (sent_word.size() != 0)
            sent = $sformatf("%s transferred at fabric edge %0d after the fall (%t)", window_name, window_edge,
                             sent_time[0] / 1000.0);
        else
            sent = $sformatf("%s offered at fabric edge %0d after the fall and not transferred", window_name,
                             window_edge);
        if (arm_execute !== 1'b0)
            fail($sformatf("arm_execute is %b at %t, %s, %s", arm_execute, $realtime, sent, fall_text()));
        if (execute !== 1'b0 && execute !== 1'b1)
            fail($sformatf("execute is %b at %t, %s, %s", execute, $realtime, sent, fall_text()));
        if (execute === 1'b1 && head_is_window)
            fail($sformatf("executed at %t, %s, %s", $realtime, sent, fall_text()));
        if (code_valid !== 1'b0)
            fail($sformatf("code_valid is %b at %t, %s, %s", code_valid, $realtime, sent, fall_text()), 1);
    endfunction

    // A refresh needs a strobe, and the host gives at most one to a short trial
    int strobes_given = 0;
    int code_rises = 0;
    bit code_was_high = 1'b0;

    function automatic void check_short_code();
        if (code_valid !== 1'b0 && code_valid !== 1'b1) begin
            fail($sformatf("code_valid is %b at %t, %s", code_valid, $realtime, fall_text()), 1);
        end else if (code_valid && !code_was_high) begin
            code_rises++;
            if (code_rises > strobes_given)
                fail($sformatf("code_valid rose at %t, rise %0d after %0d strobes, %s", $realtime, code_rises,
                               strobes_given, fall_text()), 1);
        end
        code_was_high = code_valid === 1'b1;
    endfunction

    // Sampled at the rising edge, before the edge's own updates
    always @(posedge core_clk) begin
        if (watching) begin
            if (scenario == WINDOW)
                check_window(dut.u_pkt_decoder.execute, dut.u_pkt_decoder.arm_execute);
            if (scenario == SHORT)
                check_short_code();
            check_take(dut.u_pkt_decoder.take, dut.u_pkt_decoder.fifo_data);
        end
    end

    // Late resolution
    // The first rising edge that samples fabric_rst_synced_n low is made to
    // sample it high, as if the synchronizer's first stage had resolved one
    // edge late. The net is held from the falling edge after its fall to the
    // next falling edge, and the bench checks that the readers saw the held
    // value at that rising edge and follow the synchronizer again after it.
    int last_stage = dut.u_pkt_fifo.u_fabric_rst_sync.STAGES - 1;
    bit late_pending = 1'b0;
    bit late_applied = 1'b0;

    always @(negedge core_clk) begin
        if (late_pending && dut.u_pkt_fifo.fabric_rst_synced_n === 1'b0) begin
            late_pending = 1'b0;
            force dut.u_pkt_fifo.fabric_rst_synced_n = 1'b1;
            @(posedge core_clk);
            if (dut.u_pkt_fifo.u_fabric_rst_sync.stage[last_stage] !== 1'b0
                || dut.u_pkt_decoder.fabric_rst_synced_n !== 1'b1 || dut.u_refresh_ctrl.fabric_rst_synced_n !== 1'b1)
                fail($sformatf("late resolution did not hold fabric_rst_synced_n at %t", $realtime));
            @(negedge core_clk);
            release dut.u_pkt_fifo.fabric_rst_synced_n;
            #0.001;
            if (dut.u_pkt_decoder.fabric_rst_synced_n !== dut.u_pkt_fifo.u_fabric_rst_sync.stage[last_stage]
                || dut.u_refresh_ctrl.fabric_rst_synced_n !== dut.u_pkt_fifo.u_fabric_rst_sync.stage[last_stage])
                fail($sformatf("fabric_rst_synced_n did not follow its synchronizer after the release at %t",
                               $realtime));
            late_applied = 1'b1;
        end
    end

    // Late resolution of the write pointer
    // The fabric domain's reset clears all bits of the write pointer at once,
    // which is no Gray step, so the core's synchronizer can present the
    // cleared pointer one edge late. When armed, the first rising edge after
    // the fall of dut.fabric_reset_n that would sample the cleared pointer
    // samples the old one instead. The old pointer is held from the falling
    // edge before it to the next falling edge, as for fabric_rst_synced_n.
    int         write_last_stage = dut.u_pkt_fifo.u_write_gray_sync.STAGES - 1;
    bit         write_late_armed = 1'b0;
    int         write_late_edges = 0;
    bit         write_late_applied = 1'b0;
    logic [3:0] write_held = '0;

    always @(negedge dut.fabric_reset_n) begin
        if (write_late_armed) begin
            write_late_armed = 1'b0;
            write_late_edges = 4;
        end
    end

    always @(negedge core_clk) begin
        if (write_late_edges > 0) begin
            write_late_edges--;
            if (dut.u_pkt_fifo.u_write_gray_sync.stage[write_last_stage - 1] === 4'd0
                && dut.u_pkt_fifo.write_gray_synced !== 4'd0) begin
                write_late_edges = 0;
                write_held = dut.u_pkt_fifo.write_gray_synced;
                @(negedge core_clk);
                force dut.u_pkt_fifo.write_gray_synced = write_held;
                if (dut.u_pkt_fifo.u_write_gray_sync.stage[write_last_stage] !== 4'd0)
                    fail($sformatf("late resolution found the write pointer's synchronizer at %h, not cleared, at %t",
                                   dut.u_pkt_fifo.u_write_gray_sync.stage[write_last_stage], $realtime));
                @(posedge core_clk);
                if (dut.u_pkt_fifo.write_gray_synced !== write_held)
                    fail($sformatf("late resolution did not hold write_gray_synced at %t", $realtime));
                @(negedge core_clk);
                release dut.u_pkt_fifo.write_gray_synced;
                #0.001;
                if (dut.u_pkt_fifo.write_gray_synced !== dut.u_pkt_fifo.u_write_gray_sync.stage[write_last_stage])
                    fail($sformatf("write_gray_synced did not follow its synchronizer after the release at %t",
                                   $realtime));
                write_late_applied = 1'b1;
            end
        end
    end

    // Command words, with random bits in every field that the command ignores
    function automatic bit already_sent(logic [63:0] word);
        foreach (host_queue[i])
            if (host_queue[i] === word)
                return 1'b1;
        foreach (sent_word[i])
            if (sent_word[i] === word)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic logic [63:0] command(logic [3:0] opcode, logic [1:0] beam_or_bin);
        logic [63:0] word;
        do begin
            word = random64();
            word[63:60] = opcode;
            case (opcode)
                OP_SET_BEAM: word[57:56] = beam_or_bin;
                OP_ARM: word[1:0] = beam_or_bin;
                OP_CAL_WRITE: word[49:48] = beam_or_bin;
                default: ;
            endcase
        end while (word[47:0] == '0 || already_sent(word));
        return word;
    endfunction

    // Steps

    // The reason for a stop is printed even when the trial has already
    // reported a failure, since it ends the run.
    task automatic stop(string message);
        if (trial_reported[0])
            $display("FAIL fabric reset %s: %s, %s", scenario_name[scenario], message, trial_note);
        else
            fail(message);
        finish_run();
    endtask

    task automatic wait_ready(string after);
        for (int cycle = 0; cycle < READY_LIMIT && pkt_ready !== 1'b1; cycle++)
            @(posedge fabric_clk);
        if (pkt_ready !== 1'b1)
            stop($sformatf("pkt_ready did not rise within %0d fabric cycles %s", READY_LIMIT, after));
    endtask

    task automatic wait_sent(int count);
        for (int cycle = 0; cycle < 200 && sent_word.size() < count; cycle++)
            @(posedge fabric_clk);
        if (sent_word.size() < count)
            stop($sformatf("the host transferred only %0d of %0d words by %t", sent_word.size(), count, $realtime));
    endtask

    task automatic clear_transfers();
        sent_word.delete();
        sent_time.delete();
        sent_taken.delete();
        cleared_time = now_ps();
        next_take = 0;
        takes_after_fall = 0;
        head_is_window = 1'b0;
        fall_time = -1;
    endtask

    logic [1:0] frame_bin;

    // Core reset, then a frame. The drain watches the frame's words, and the
    // window starts from a committed frame whose refresh has ended.
    task automatic setup_block(bit commit);
        int cycles;

        watching = 1'b0;
        host_on = 1'b0;
        host_queue.delete();
        @(posedge fabric_clk);
        clear_transfers();
        core_rst_n = 1'b0;
        #(RESET_LENGTH / 1000.0);
        core_rst_n = 1'b1;
        wait_ready("after the core reset");
        watching = !commit;

        frame_bin = 2'(random64());
        for (int beam = 0; beam < 4; beam++)
            host_queue.push_back(command(OP_SET_BEAM, 2'(beam)));
        host_queue.push_back(command(OP_SET_TEMP, 2'd0));
        host_queue.push_back(command(OP_ARM, frame_bin));
        host_on = 1'b1;
        wait_sent(6);
        if (!commit)
            return;

        host_on = 1'b0;
        repeat (12) @(posedge core_clk);
        @(negedge core_clk);
        refresh_strobe = 1'b1;
        @(negedge core_clk);
        refresh_strobe = 1'b0;
        for (cycles = 0; cycles < 20 && code_valid !== 1'b1; cycles++)
            @(posedge core_clk);
        if (code_valid !== 1'b1) begin
            start_trial(SETUP, $sformatf("strobe at %t", $realtime));
            fail("the setup frame's refresh did not start");
            finish_run();
        end
        for (cycles = 0; cycles < 300 && code_valid !== 1'b0; cycles++)
            @(posedge core_clk);
        repeat (4) @(posedge core_clk);
    endtask

    // Drain
    int drain_checked = 0;
    int drain_waiting = 0;
    int drain_taken_before = 0;
    int drain_taken_after = 0;
    int drain_takes = 0;

    task automatic drain_trial(int index, longint phase, longint offset, bit late);
        longint strobe_time;
        int     sent_before;
        int     taken_at_strobe;

        start_trial(DRAIN, $sformatf("drain trial %0d, core edges aligned %0.3f ns after a fabric edge, fall %0.3f ns after the strobe edge, late resolution %s",
                                     index, phase / 1000.0, offset / 1000.0, on_off(late)));
        @(posedge fabric_clk);
        core_align = now_ps() + 4 * FABRIC_PERIOD + phase;
        setup_block(1'b0);

        // Words behind the ARM, executed during the refresh
        for (int word = 0; word < BEHIND_ARM; word++) begin
            if (random64() % 3 == 0)
                host_queue.push_back(command(OP_SET_BEAM, 2'(random64())));
            else
                host_queue.push_back(command(OP_CAL_WRITE, {~frame_bin[1], 1'(random64())}));
        end
        wait_sent(6 + BACKLOG);
        repeat (4) @(posedge core_clk);
        taken_at_strobe = next_take;
        @(negedge core_clk);
        refresh_strobe = 1'b1;
        @(posedge core_clk);
        strobe_time = now_ps();
        fork
            begin
                @(negedge core_clk);
                refresh_strobe = 1'b0;
            end
            begin
                #(offset / 1000.0);
                late_pending = late;
                late_applied = 1'b0;
                fabric_rst_n = 1'b0;
                fall_time = now_ps();
            end
        join
        sent_before = 0;
        foreach (sent_time[i])
            if (sent_time[i] < fall_time)
                sent_before++;
        if (sent_before > next_take)
            drain_waiting++;
        if (next_take > taken_at_strobe)
            drain_taken_before++;

        // The host sends on through the window, then stops
        repeat (3) @(posedge fabric_clk);
        #1;
        host_on = 1'b0;
        host_queue.delete();

        #((fall_time + RESET_LENGTH - now_ps()) / 1000.0);
        fabric_rst_n = 1'b1;
        late_pending = 1'b0;
        wait_ready("after the fabric reset");
        repeat (20) @(posedge core_clk);
        watching = 1'b0;

        if (late && !late_applied)
            fail("late resolution found no fall of fabric_rst_synced_n to hold");
        if (takes_after_fall != 0)
            drain_taken_after++;
        drain_takes += next_take;
        drain_checked++;
    endtask

    // Window
    // By command, without and with late resolution
    string window_kind [6] = '{"ARM", "ARM late", "SET_BEAM", "SET_BEAM late", "CAL_WRITE", "CAL_WRITE late"};
    int    window_trials [6] = '{0, 0, 0, 0, 0, 0};
    int    window_sent [6] = '{0, 0, 0, 0, 0, 0};
    int    window_vacuous [6] = '{0, 0, 0, 0, 0, 0};

    task automatic window_trial(longint phase, longint offset, int edge_number, bit late, logic [3:0] opcode);
        longint reference;
        int     kind;

        if (pkt_ready !== 1'b1 || code_valid !== 1'b0) begin
            start_trial(SETUP, $sformatf("pkt_ready %b, code_valid %b", pkt_ready, code_valid));
            fail($sformatf("the block is not idle before a window trial at %t", $realtime));
            finish_run();
        end

        kind = (opcode == OP_ARM ? 0 : opcode == OP_SET_BEAM ? 2 : 4) + late;
        window_name = window_kind[kind & 6];
        window_edge = edge_number;
        start_trial(WINDOW, $sformatf("a core edge %0.3f ns and the fall %0.3f ns after the same fabric edge, late resolution %s",
                                      phase / 1000.0, offset / 1000.0, on_off(late)));

        // Core edges at reference + phase, the fall at reference + offset
        @(posedge fabric_clk);
        reference = now_ps() + 4 * FABRIC_PERIOD;
        core_align = reference + phase;
        clear_transfers();
        host_queue.push_back(command(opcode, 2'(random64())));
        watching = 1'b1;
        #((reference - now_ps()) / 1000.0);

        fork
            begin
                #(offset / 1000.0);
                late_pending = late;
                late_applied = 1'b0;
                fabric_rst_n = 1'b0;
                refresh_strobe = 1'b1;
                fall_time = now_ps();
            end
            begin
                #(((edge_number - 1) * FABRIC_PERIOD + 1000) / 1000.0);
                host_on = 1'b1;
                #(FABRIC_PERIOD / 1000.0);
                host_on = 1'b0;
            end
        join

        #((fall_time + RESET_LENGTH - now_ps()) / 1000.0);
        fabric_rst_n = 1'b1;
        late_pending = 1'b0;
        repeat (STROBE_HOLD) @(posedge core_clk);
        @(negedge core_clk);
        refresh_strobe = 1'b0;
        repeat (CODE_MARGIN) @(posedge core_clk);
        wait_ready("after the fabric reset");
        watching = 1'b0;

        if (late && !late_applied)
            fail("late resolution found no fall of fabric_rst_synced_n to hold");
        window_trials[kind]++;
        if (sent_word.size() != 0)
            window_sent[kind]++;
        else
            window_vacuous[kind]++;
        host_queue.delete();
        if (trial_failed)
            setup_block(1'b1);
    endtask

    // Short pulses
    // Which halves saw the pulse, by the falls of the fabric domain's reset
    // and of the core half's synchronizer of the pin. The core half also
    // stops on the fabric domain's reset, so fabric_rst_synced_n falls for
    // every pulse that the fabric half sees and cannot tell the two apart.
    bit fabric_saw = 1'b0;
    bit core_saw = 1'b0;

    always @(negedge dut.fabric_reset_n)
        fabric_saw = 1'b1;

    always @(negedge dut.u_pkt_fifo.u_fabric_rst_sync.q)
        core_saw = 1'b1;

    string seen_name [4] = '{"neither", "the fabric half alone", "the core half alone", "both halves"};
    int    short_trials [4] = '{0, 0, 0, 0};
    int    short_seen [4] = '{0, 0, 0, 0};
    int    short_after = 0;
    int    short_resumed = 0;

    function automatic logic [63:0] flowing_command();
        case (below(4))
            0: return command(OP_SET_BEAM, 2'(random64()));
            1: return command(OP_SET_TEMP, 2'd0);
            default: return command(OP_CAL_WRITE, {~frame_bin[1], 1'(random64())});
        endcase
    endfunction

    task automatic pulse(longint length);
        core_saw = 1'b0;
        fabric_saw = 1'b0;
        pulse_length = length;
        fabric_rst_n = 1'b0;
        fall_time = now_ps();
        #(length / 1000.0);
        fabric_rst_n = 1'b1;
    endtask

    // New words once pkt_ready is back, which should all be taken
    task automatic send_after_pulse();
        int first;
        int cycles;

        // The fabric domain's reset can fall up to two fabric edges after the
        // pin rises, and pkt_ready one edge later.
        repeat (3) @(posedge fabric_clk);
        wait_ready("after a short pulse");
        first = sent_word.size() + host_queue.size();
        host_on = 1'b1;
        for (int word = 0; word < AFTER_WORDS; word++) begin
            host_queue.push_back(flowing_command());
            repeat (1 + below(3)) @(posedge fabric_clk);
        end
        wait_sent(first + AFTER_WORDS);
        for (cycles = 0; cycles < TAKE_LIMIT && next_take < first + AFTER_WORDS; cycles++)
            @(posedge core_clk);
        repeat (4) @(posedge core_clk);

        if (takes_after_fall != 0)
            short_after++;
        if (next_take > first)
            short_resumed++;
        short_seen[2 * core_saw + fabric_saw]++;
    endtask

    // Drain as in the drain trials, with a pulse in place of the reset
    task automatic short_drain_trial(int index, longint length, longint phase, longint offset);
        start_trial(SHORT, $sformatf("short drain trial %0d, pulse %0.3f ns, core edges aligned %0.3f ns after a fabric edge, fall %0.3f ns after the strobe edge",
                                     index, length / 1000.0, phase / 1000.0, offset / 1000.0));
        strobes_given = 0;
        code_rises = 0;
        code_was_high = 1'b0;
        @(posedge fabric_clk);
        core_align = now_ps() + 4 * FABRIC_PERIOD + phase;
        setup_block(1'b0);

        for (int word = 0; word < BEHIND_ARM; word++)
            host_queue.push_back(flowing_command());
        wait_sent(6 + BACKLOG);
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        refresh_strobe = 1'b1;
        strobes_given = 1;
        @(posedge core_clk);
        fork
            begin
                @(negedge core_clk);
                refresh_strobe = 1'b0;
            end
            begin
                #(offset / 1000.0);
                pulse(length);
            end
        join

        send_after_pulse();
        watching = 1'b0;
        host_on = 1'b0;
        host_queue.delete();
        short_trials[SHORT_DRAIN]++;
    endtask

    // Single words into an idle block, from before the fall until after the
    // pulse. The session keeps its transfers from one trial to the next, so a
    // word left in the FIFO by one pulse is still checked when it is taken.
    task automatic short_session();
        setup_block(1'b1);
        next_take = sent_word.size();
        foreach (sent_taken[i])
            sent_taken[i] = 1'b1;
        fall_time = -1;
    endtask

    task automatic short_idle_trial(int kind, string note, longint length, longint phase, longint offset);
        longint reference;
        longint pulse_end;

        if (pkt_ready !== 1'b1 || code_valid !== 1'b0) begin
            start_trial(SETUP, $sformatf("pkt_ready %b, code_valid %b", pkt_ready, code_valid));
            fail($sformatf("the block is not idle before a short trial at %t", $realtime));
            finish_run();
        end
        start_trial(SHORT, note);
        strobes_given = 0;
        code_rises = 0;
        code_was_high = 1'b0;
        takes_after_fall = 0;
        fall_time = -1;

        @(posedge fabric_clk);
        reference = now_ps() + 4 * FABRIC_PERIOD;
        core_align = reference + phase;
        pulse_end = reference + offset + length;
        watching = 1'b1;
        host_on = 1'b1;
        fork
            begin
                #((reference + offset - now_ps()) / 1000.0);
                pulse(length);
                if (kind == ALONE_IDLE)
                    check_placement();
            end
            while (now_ps() < pulse_end + 2 * FABRIC_PERIOD) begin
                if (host_queue.size() == 0)
                    host_queue.push_back(flowing_command());
                repeat (1 + below(4)) @(posedge fabric_clk);
            end
        join

        send_after_pulse();
        short_trials[kind]++;
    endtask

    // Pulses for the fabric half alone
    // A pulse spans one fabric rising edge and fits between two core rising
    // edges, with EDGE_MARGIN to spare on all three, so that the fabric
    // domain's reset synchronizer takes it and the core's pin synchronizer
    // does not. The core edges are moved around each pulse. Half of the
    // trials also resolve the cleared write pointer one edge late, because
    // otherwise it reaches the core at the same edge as the read pointer's
    // clear, and a core half that kept popping through the clear would take
    // nothing wrong.
    longint core_rise = -1;
    longint fabric_rise = -1;

    always @(posedge core_clk)
        core_rise = now_ps();

    always @(posedge fabric_clk)
        fabric_rise = now_ps();

    longint alone_length = 0;
    longint alone_before = 0;
    longint alone_phase = 0;

    // Length from its slot, then the pulse's place on the fabric edge and
    // the core edges' place around the pulse
    function automatic void place_alone(int slot, int count);
        longint room;

        alone_length = ALONE_MIN_LENGTH + stratified(slot, count, ALONE_MAX_LENGTH - ALONE_MIN_LENGTH + 1);
        alone_before = EDGE_MARGIN + below(alone_length - 2 * EDGE_MARGIN + 1);
        room = CORE_PERIOD - alone_length - 2 * EDGE_MARGIN;
        alone_phase = alone_length - alone_before + EDGE_MARGIN + below(room + 1);
    endfunction

    function automatic string alone_note(string kind, int index, bit late);
        return $sformatf("fabric-alone %s trial %0d, pulse %0.3f ns from %0.3f ns before a fabric edge, core edges %0.3f ns before and %0.3f ns after the pulse, write pointer late %s",
                         kind, index, alone_length / 1000.0, alone_before / 1000.0,
                         (CORE_PERIOD - alone_phase - alone_before) / 1000.0,
                         (alone_phase - alone_length + alone_before) / 1000.0, on_off(late));
    endfunction

    // A pulse that misses its place would test something else, so the run stops
    task automatic check_placement();
        longint finish;

        finish = fall_time + pulse_length;
        if (core_rise > fall_time - EDGE_MARGIN || fabric_rise < fall_time + EDGE_MARGIN
            || fabric_rise > finish - EDGE_MARGIN)
            stop($sformatf("the pulse from %t to %t has its last core edge at %t and fabric edge at %t",
                           fall_time / 1000.0, finish / 1000.0, core_rise / 1000.0, fabric_rise / 1000.0));
        @(posedge core_clk);
        if (now_ps() < finish + EDGE_MARGIN)
            stop($sformatf("the pulse ending at %t has a core edge at %t", finish / 1000.0, $realtime));
    endtask

    int write_late_trials = 0;
    int write_late_count = 0;

    task automatic arm_write_late(bit late);
        write_late_applied = 1'b0;
        write_late_edges = 0;
        write_late_armed = late;
    endtask

    task automatic count_write_late(bit late);
        write_late_armed = 1'b0;
        write_late_edges = 0;
        if (late)
            write_late_trials++;
        if (late && write_late_applied)
            write_late_count++;
    endtask

    // Drain as in the short drain trials, with the pulse two to nine fabric
    // edges after the strobe
    task automatic alone_drain_trial(int index, int slot, bit late);
        longint edge_time;

        place_alone(slot, ALONE_DRAIN_TRIALS);
        start_trial(SHORT, alone_note("drain", index, late));
        strobes_given = 0;
        code_rises = 0;
        code_was_high = 1'b0;
        setup_block(1'b0);

        for (int word = 0; word < BEHIND_ARM; word++)
            host_queue.push_back(flowing_command());
        wait_sent(6 + BACKLOG);
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        refresh_strobe = 1'b1;
        strobes_given = 1;
        @(negedge core_clk);
        refresh_strobe = 1'b0;

        @(posedge fabric_clk);
        edge_time = now_ps() + (2 + below(ALONE_DRAIN_EDGES)) * FABRIC_PERIOD;
        core_align = edge_time + alone_phase;
        arm_write_late(late);
        #((edge_time - alone_before - now_ps()) / 1000.0);
        pulse(alone_length);
        check_placement();

        send_after_pulse();
        watching = 1'b0;
        host_on = 1'b0;
        host_queue.delete();
        count_write_late(late);
        short_trials[ALONE_DRAIN]++;
    endtask

    task automatic alone_idle_trial(int index, int slot, bit late);
        place_alone(slot, ALONE_IDLE_TRIALS);
        arm_write_late(late);
        short_idle_trial(ALONE_IDLE, alone_note("idle", index, late), alone_length, alone_phase, -alone_before);
        count_write_late(late);
    endtask

    // Summary
    task automatic finish_run();
        int total;
        string counts;

        total = failures[SETUP] + failures[DRAIN] + failures[WINDOW] + failures[SHORT];
        counts = "";
        for (int kind = 0; kind < 6; kind++)
            counts = {counts, $sformatf(", %s %0d (%0d sent, %0d vacuous)", window_kind[kind], window_trials[kind],
                                        window_sent[kind], window_vacuous[kind])};
        counts = {counts, $sformatf(", short %0d drain, %0d idle, %0d fabric-alone drain and %0d fabric-alone idle trials (%0d words checked, %0d taking words after the fall, %0d taking words sent after the pulse, %0d of %0d with the write pointer late; pulse seen by",
                                    short_trials[SHORT_DRAIN], short_trials[SHORT_IDLE], short_trials[ALONE_DRAIN],
                                    short_trials[ALONE_IDLE], short_takes, short_after, short_resumed, write_late_count,
                                    write_late_trials)};
        for (int seen = 3; seen >= 0; seen--)
            counts = {counts, $sformatf(" %s %0d%s", seen_name[seen], short_seen[seen], seen == 0 ? ")" : ",")};
        if (total == 0)
            $display("PASS fabric reset: drain %0d trials (%0d words checked, %0d with words waiting at the fall, %0d taking words after the strobe, %0d after the fall), window%s",
                     drain_checked, drain_takes, drain_waiting, drain_taken_before, drain_taken_after, counts);
        else
            $display("FAIL fabric reset: %0d setup, %0d drain, %0d window and %0d short trials failed, drain %0d trials, window%s",
                     failures[SETUP], failures[DRAIN], failures[WINDOW], failures[SHORT], drain_checked, counts);
        $display("fabric reset: end");
        $finish;
    endtask

    // Trial order and pulse lengths
    int order [$];

    function automatic void shuffle(int count);
        int other;
        int keep;

        order.delete();
        for (int index = 0; index < count; index++)
            order.push_back(index);
        for (int index = count - 1; index > 0; index--) begin
            other = int'(below(index + 1));
            keep = order[index];
            order[index] = order[other];
            order[other] = keep;
        end
    endfunction

    // Even slots spread over the whole range, odd ones over the focus range
    function automatic longint short_length(int slot, int count);
        if (slot % 2 == 0)
            return SHORT_MIN + stratified(slot / 2, (count + 1) / 2, SHORT_MAX - SHORT_MIN);
        return FOCUS_MIN + stratified(slot / 2, count / 2, FOCUS_MAX - FOCUS_MIN);
    endfunction

    // Coverage that the run must reach to count
    task automatic check_coverage();
        int total;

        start_trial(SETUP, "coverage");
        if (failures[DRAIN] == 0 && (drain_waiting < DRAIN_TRIALS / 2 || drain_taken_before < DRAIN_TRIALS / 3))
            fail($sformatf("only %0d drain trials had words waiting at the fall and %0d took words before it",
                           drain_waiting, drain_taken_before));
        if (failures[WINDOW] == 0)
            for (int kind = 0; kind < 6; kind++)
                if (window_sent[kind] == 0 || window_sent[kind] < window_trials[kind] / 3) begin
                    start_trial(SETUP, "coverage");
                    fail($sformatf("only %0d of %0d %s trials transferred their word", window_sent[kind],
                                   window_trials[kind], window_kind[kind]));
                end
        if (failures[SHORT] == 0) begin
            total = short_trials[SHORT_DRAIN] + short_trials[SHORT_IDLE] + short_trials[ALONE_DRAIN]
                    + short_trials[ALONE_IDLE];
            start_trial(SETUP, "coverage");
            if (short_resumed < total * 3 / 4 || short_seen[0] + short_seen[2] < SHORT_MISSED
                || short_seen[1] + short_seen[3] < total / 2)
                fail($sformatf("of %0d short trials only %0d took words sent after the pulse, %0d had a pulse that the fabric half missed and %0d one that it saw",
                               total, short_resumed, short_seen[0] + short_seen[2], short_seen[1] + short_seen[3]));
            start_trial(SETUP, "coverage");
            if (short_seen[1] < ALONE_MIN || write_late_count < write_late_trials / 2)
                fail($sformatf("only %0d short pulses were seen by the fabric half alone, and %0d of %0d trials resolved the write pointer late",
                               short_seen[1], write_late_count, write_late_trials));
        end
    endtask

    initial begin
        longint unsigned seed;
        longint phase_ps;
        longint offset_ps;
        longint length_ps;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = (seed * 64'h9e37_79b9_7f4a_7c15) ^ 64'hbf58_476d_1ce4_e5b9;
        repeat (8) void'(random64());
        $timeformat(-9, 3, " ns", 0);

        // Both resets from time zero with both clocks running
        #(2 * RESET_LENGTH / 1000.0);
        fabric_rst_n = 1'b1;
        core_rst_n = 1'b1;
        wait_ready("after the first reset");

        // Drain, with the fall offsets in shuffled slots
        shuffle(DRAIN_TRIALS);
        for (int index = 0; index < DRAIN_TRIALS && failures[DRAIN] < FAIL_LIMIT; index++)
            drain_trial(index, 1 + stratified(index, DRAIN_TRIALS, CORE_PERIOD - 2),
                        1 + stratified(order[index], DRAIN_TRIALS, DRAIN_SPAN - 1), index % 2 == 1);

        // Window, from an idle block with a committed frame
        setup_block(1'b1);
        for (int phase = 0; phase < PHASES; phase++) begin
            for (int offset = 0; offset < OFFSETS; offset++) begin
                phase_ps = 1 + stratified(phase, PHASES, CORE_PERIOD - 2);
                offset_ps = 1 + stratified(offset, OFFSETS, FABRIC_PERIOD - 2);
                for (int edge_number = 1; edge_number <= 3; edge_number++)
                    for (int late = 0; late < 2; late++)
                        if (failures[WINDOW] < FAIL_LIMIT)
                            window_trial(phase_ps, offset_ps, edge_number, late == 1, OP_ARM);
                if (failures[WINDOW] < FAIL_LIMIT)
                    window_trial(phase_ps, offset_ps, 1 + int'(below(2)), below(2) == 1, OP_SET_BEAM);
                if (failures[WINDOW] < FAIL_LIMIT)
                    window_trial(phase_ps, offset_ps, 1 + int'(below(2)), below(2) == 1, OP_CAL_WRITE);
            end
        end

        // Short pulses, with the lengths in shuffled slots
        shuffle(SHORT_DRAIN_TRIALS);
        for (int index = 0; index < SHORT_DRAIN_TRIALS && failures[SHORT] < FAIL_LIMIT; index++)
            short_drain_trial(index, short_length(order[index], SHORT_DRAIN_TRIALS),
                              1 + stratified(index, SHORT_DRAIN_TRIALS, CORE_PERIOD - 2), 1 + below(DRAIN_SPAN - 1));

        shuffle(SHORT_IDLE_TRIALS);
        for (int index = 0; index < SHORT_IDLE_TRIALS && failures[SHORT] < FAIL_LIMIT; index++) begin
            if (index % SESSION_TRIALS == 0 || trial_failed)
                short_session();
            length_ps = short_length(order[index], SHORT_IDLE_TRIALS);
            phase_ps = 1 + stratified(index, SHORT_IDLE_TRIALS, CORE_PERIOD - 2);
            offset_ps = 1 + below(FABRIC_PERIOD - 2);
            short_idle_trial(SHORT_IDLE, $sformatf("short idle trial %0d, pulse %0.3f ns, a core edge %0.3f ns and the fall %0.3f ns after the same fabric edge",
                                                   index, length_ps / 1000.0, phase_ps / 1000.0, offset_ps / 1000.0),
                             length_ps, phase_ps, offset_ps);
        end

        // Pulses for the fabric half alone
        shuffle(ALONE_DRAIN_TRIALS);
        for (int index = 0; index < ALONE_DRAIN_TRIALS && failures[SHORT] < FAIL_LIMIT; index++)
            alone_drain_trial(index, order[index], index % 2 == 1);

        shuffle(ALONE_IDLE_TRIALS);
        for (int index = 0; index < ALONE_IDLE_TRIALS && failures[SHORT] < FAIL_LIMIT; index++) begin
            if (index % SESSION_TRIALS == 0 || trial_failed)
                short_session();
            alone_idle_trial(index, order[index], index % 2 == 1);
        end

        check_coverage();
        finish_run();
    end

endmodule
