module event_fifo_tb;

    localparam int MIN_HELD = 1024;
    localparam int MAX_HELD = 1040;

    logic        clk;
    logic        rst_n;
    logic        wr_valid;
    logic [31:0] wr_data;
    logic        wr_ready;
    logic [15:0] overflow_count;
    logic        rd_space;
    logic        rd_valid;
    logic [31:0] rd_data;
    logic        out_valid;
    logic [31:0] out_data;
    logic        out_pop;
    logic        pop_enable;

    event_fifo u_event_fifo (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .wr_valid       (wr_valid),
        .wr_data        (wr_data),
        .wr_ready       (wr_ready),
        .overflow_count (overflow_count),
        .rd_space       (rd_space),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data)
    );

    prefetch_queue u_prefetch_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .in_valid  (rd_valid),
        .in_data   (rd_data),
        .rd_space  (rd_space),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_pop   (out_pop)
    );

    // the merger pops in the cycle it sees the head
    assign out_pop = out_valid && pop_enable;

    initial clk = 1'b0;
    always #4.25 clk = ~clk;

    // bench state
    int unsigned source_percent;
    int unsigned pop_percent;
    bit          tracking;
    bit          streaming;
    int          errors;
    int          sequence_number;
    int          kept_total;
    int          popped_total;
    int          dropped_total;
    int          wait_cycles;
    int          macro_reads;
    int          stream_gaps;
    int          first_drop_held;
    int          max_held;
    logic [31:0] expected [$];

    bit          accept_seen;
    logic [31:0] accept_word;
    int          accept_held;
    logic [15:0] overflow_before;
    bit          ready_was_low;

    int          cycle_number;
    int          starved_cycles;
    int          write_cycle [logic [31:0]];

    logic [31:0] shadow [2][512];
    bit          shadow_written [2][512];
    bit   [1:0]  read_history [2];
    logic [31:0] read_stage1 [2];
    logic [31:0] read_stage2 [2];

    function automatic logic [31:0] make_word(input int number);
        return (number * 32'h9e3779b1) ^ 32'h5a5a0000 ^ number;
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t: %s", $time, message);
    endtask

    // source, one offer held until taken, like the parity check register
    always @(posedge clk) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            wr_data <= '0;
        end else if (!wr_valid || wr_ready) begin
            if (($urandom % 100) < source_percent) begin
                wr_valid <= 1'b1;
                wr_data <= make_word(sequence_number);
                sequence_number <= sequence_number + 1;
            end else begin
                wr_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            pop_enable <= 1'b0;
        else
            pop_enable <= ($urandom % 100) < pop_percent;
    end

    // scoreboard
    always @(posedge clk) begin
        if (!rst_n) begin
            expected.delete();
            accept_seen <= 1'b0;
            ready_was_low <= 1'b0;
            overflow_before <= '0;
            if (overflow_count != 16'd0 || out_valid || !wr_ready || rd_valid)
                fail("outputs not cleared in reset");
        end else begin
            // classify the word taken last cycle by the overflow count
            if (accept_seen && tracking) begin
                if (overflow_count == overflow_before + 16'd1) begin
                    dropped_total++;
                    if (first_drop_held < 0)
                        first_drop_held = accept_held;
                    if (accept_held < MIN_HELD || accept_held > MAX_HELD)
                        fail($sformatf("word dropped while %0d words held", accept_held));
                end else if (overflow_count == overflow_before) begin
                    expected.push_back(accept_word);
                    kept_total++;
                    if (accept_held >= MAX_HELD)
                        fail($sformatf("word kept while %0d words held", accept_held));
                end else begin
                    fail("overflow count jumped");
                end
            end
            overflow_before <= overflow_count;

            accept_seen <= wr_valid && wr_ready;
            accept_word <= wr_data;
            accept_held <= kept_total - popped_total;
            if (kept_total - popped_total > max_held)
                max_held = kept_total - popped_total;

            // a word that was readable four cycles ago keeps the queue non-empty
            if (tracking && expected.size() != 0 && write_cycle.exists(expected[0])) begin
                if (write_cycle[expected[0]] + 5 <= cycle_number && !out_valid) begin
                    starved_cycles++;
                    fail($sformatf("queue empty although word %h was written in cycle %0d", expected[0], write_cycle[expected[0]]));
                end
            end

            if (out_pop && tracking) begin
                if (expected.size() == 0) begin
                    fail("word delivered that was never written");
                end else begin
                    if (out_data !== expected[0])
                        fail($sformatf("delivered %h, expected %h", out_data, expected[0]));
                    void'(expected.pop_front());
                end
                popped_total++;
            end

            // a write waits at most one cycle
            if (!wr_ready && ready_was_low)
                fail("wr_ready low for two cycles in a row");
            ready_was_low <= !wr_ready;
            if (!wr_ready)
                wait_cycles++;

            if (streaming) begin
                if (!out_valid)
                    stream_gaps++;
            end
        end
    end

    // macro pins: every read reaches the queue two cycles after the macro is clocked, with the written word
    always @(posedge clk) begin
        logic [1:0]  men;
        logic [1:0]  wen;
        logic [1:0]  ren;
        logic [8:0]  address [2];
        logic [31:0] din [2];
        logic        due;
        int          due_bank;

        men = {u_event_fifo.u_bank1.men, u_event_fifo.u_bank0.men};
        wen = {u_event_fifo.u_bank1.wen, u_event_fifo.u_bank0.wen};
        ren = {u_event_fifo.u_bank1.ren, u_event_fifo.u_bank0.ren};
        address[0] = u_event_fifo.u_bank0.addr;
        address[1] = u_event_fifo.u_bank1.addr;
        din[0] = u_event_fifo.u_bank0.din;
        din[1] = u_event_fifo.u_bank1.din;

        cycle_number++;
        if (!rst_n) begin
            write_cycle.delete();
            read_history[0] <= '0;
            read_history[1] <= '0;
            for (int bank = 0; bank < 2; bank++) begin
                for (int index = 0; index < 512; index++) begin
                    shadow_written[bank][index] = 1'b0;
                end
            end
        end else begin
            due = read_history[0][1] || read_history[1][1];
            due_bank = read_history[1][1] ? 1 : 0;
            if (read_history[0][1] && read_history[1][1])
                fail("both banks return a read in one cycle");
            if (rd_valid != due)
                fail($sformatf("rd_valid %0b, read due %0b", rd_valid, due));
            if (due && rd_data !== read_stage2[due_bank])
                fail($sformatf("bank %0d read %h, macro held %h", due_bank, rd_data, read_stage2[due_bank]));

            for (int bank = 0; bank < 2; bank++) begin
                read_history[bank] <= {read_history[bank][0], men[bank] && ren[bank]};
                read_stage1[bank] <= shadow[bank][address[bank]];
                read_stage2[bank] <= read_stage1[bank];
                if (men[bank] && ren[bank] && wen[bank])
                    fail("read and write on one bank in one cycle");
                if (men[bank] && ren[bank]) begin
                    macro_reads++;
                    if (!shadow_written[bank][address[bank]])
                        fail($sformatf("bank %0d read of address %0d before any write", bank, address[bank]));
                end
                if (men[bank] && wen[bank]) begin
                    write_cycle[din[bank]] = cycle_number;
                    shadow[bank][address[bank]] = din[bank];
                    shadow_written[bank][address[bank]] = 1'b1;
                end
            end
        end
    end

    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic drain();
        int waited;
        source_percent = 0;
        pop_percent = 100;
        cycles(40);
        waited = 0;
        while ((out_valid || expected.size() != 0) && waited < 5000) begin
            cycles(1);
            waited++;
        end
        if (expected.size() != 0)
            fail($sformatf("%0d words never delivered", expected.size()));
        cycles(10);
    endtask

    // one word per cycle over a window
    task automatic stream_window(input int length, input string name);
        int gaps_before;
        gaps_before = stream_gaps;
        streaming = 1'b1;
        cycles(length);
        streaming = 1'b0;
        $display("%s: %0d cycles, %0d without a word", name, length, stream_gaps - gaps_before);
        if (stream_gaps != gaps_before)
            fail($sformatf("%s: port did not deliver one word per cycle", name));
    endtask

    task automatic reset_block();
        @(negedge clk);
        rst_n = 1'b0;
        cycles(5);
        rst_n = 1'b1;
        kept_total = 0;
        popped_total = 0;
    endtask

    initial begin
        int start_waits;

        errors = 0;
        cycle_number = 0;
        starved_cycles = 0;
        sequence_number = 1;
        dropped_total = 0;
        wait_cycles = 0;
        macro_reads = 0;
        stream_gaps = 0;
        first_drop_held = -1;
        max_held = 0;
        tracking = 1'b1;
        streaming = 1'b0;
        source_percent = 0;
        pop_percent = 0;
        rst_n = 1'b0;
        cycles(5);

        // first access in the first cycle after reset
        source_percent = 100;
        pop_percent = 100;
        rst_n = 1'b1;
        cycles(1);
        source_percent = 0;
        cycles(20);
        if (popped_total != 1)
            fail($sformatf("first word after reset: %0d delivered", popped_total));

        // backlog, then one word per cycle while writes keep arriving with gaps, so that writes meet reads
        source_percent = 100;
        pop_percent = 0;
        cycles(700);
        source_percent = 70;
        pop_percent = 100;
        cycles(20);
        start_waits = wait_cycles;
        stream_window(600, "streaming with writes");
        $display("write waits while streaming: %0d", wait_cycles - start_waits);
        if (wait_cycles == start_waits)
            fail("no write waited while the port streamed");

        // the rest of the backlog leaves at one word per cycle
        source_percent = 0;
        cycles(10);
        stream_window(expected.size() - 20, "drain");
        drain();

        // a short queue and a late word: three words wait in the queue, a fourth becomes readable, then pops resume
        source_percent = 100;
        pop_percent = 0;
        cycles(1);
        source_percent = 0;
        cycles(2);
        source_percent = 100;
        cycles(1);
        source_percent = 0;
        cycles(2);
        source_percent = 100;
        cycles(1);
        source_percent = 0;
        cycles(12);
        source_percent = 100;
        cycles(1);
        source_percent = 0;
        cycles(3);
        pop_percent = 100;
        cycles(30);
        drain();

        // resume after a long stall, counted from the first pop
        source_percent = 100;
        pop_percent = 0;
        cycles(300);
        source_percent = 0;
        cycles(10);
        pop_percent = 100;
        stream_window(250, "resume after a stall");
        drain();

        // random traffic
        for (int round = 0; round < 6; round++) begin
            source_percent = 20 + 15 * round;
            pop_percent = 95 - 15 * round;
            cycles(4000);
        end
        drain();

        // overflow: the port fills with no pops and then delivers the words it kept
        source_percent = 100;
        pop_percent = 0;
        cycles(2500);
        pop_percent = 30;
        cycles(3000);
        drain();
        $display("overflow: first drop with %0d words held, %0d dropped, count %0d", first_drop_held, dropped_total, overflow_count);
        if (dropped_total == 0)
            fail("no word dropped");
        if (overflow_count != 16'(dropped_total))
            fail("overflow count differs from the dropped words");

        // saturation of the overflow counter
        tracking = 1'b0;
        source_percent = 100;
        pop_percent = 0;
        cycles(70000);
        $display("saturation: count %0d", overflow_count);
        if (overflow_count != 16'hffff)
            fail("overflow count did not saturate at 65,535");

        // reset while full and streaming, then traffic again
        pop_percent = 100;
        cycles(7);
        reset_block();
        tracking = 1'b1;
        cycles(2);
        if (overflow_count != 16'd0 || out_valid)
            fail("reset left words or counts behind");
        for (int round = 0; round < 3; round++) begin
            source_percent = 60;
            pop_percent = 50;
            cycles(3000);
        end
        drain();

        $display("checked: %0d words delivered, %0d dropped, %0d macro reads, %0d write-wait cycles, largest held %0d, %0d starved cycles", popped_total, dropped_total, macro_reads, wait_cycles, max_held, starved_cycles);
        if (macro_reads == 0 || popped_total < 1000)
            fail("too little traffic checked");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
