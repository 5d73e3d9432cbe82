module merger_tb;

    localparam int CREDITS = 10;
    localparam int SLOTS = 64;

    logic         clk;
    logic         rst_n;
    logic [4:0]   src_valid;
    logic [159:0] src_data;
    logic [4:0]   src_pop;
    logic         out_valid;
    logic [35:0]  out_data;
    logic         out_credit;

    merger u_merger (
        .clk        (clk),
        .rst_n      (rst_n),
        .src_valid  (src_valid),
        .src_data   (src_data),
        .src_pop    (src_pop),
        .out_valid  (out_valid),
        .out_data   (out_data),
        .out_credit (out_credit)
    );

    initial clk = 1'b0;
    always #4.25 clk = ~clk;

    // bench state
    int unsigned arrival_percent [5];
    int          backlog [5];
    int          next_number [5];
    int          delivered [5];
    int          credit_delay;
    bit          credit_force;
    bit          credit_hold;
    bit          credit_due [SLOTS];
    int          cycle_number;
    int          errors;
    int          words_out;
    int          model_credit;
    bit          model_return;
    int          model_last;
    bit          expect_valid;
    logic [35:0] expect_data;

    function automatic logic [31:0] make_word(input int source, input int number);
        return {source[3:0], number[27:0]} ^ 32'h0f0f_0000;
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t: %s", $time, message);
    endtask

    // sources with a registered head, as the prefetch queues and the hit buffer present them
    always @(posedge clk) begin
        for (int source = 0; source < 5; source++) begin
            if (!rst_n) begin
                src_valid[source] <= 1'b0;
                backlog[source] = 0;
            end else begin
                if (($urandom % 100) < arrival_percent[source] && backlog[source] < 4)
                    backlog[source]++;
                if (!src_valid[source] || src_pop[source]) begin
                    if (backlog[source] > 0) begin
                        src_valid[source] <= 1'b1;
                        src_data[32 * source +: 32] <= make_word(source, next_number[source]);
                        next_number[source]++;
                        backlog[source]--;
                    end else begin
                        src_valid[source] <= 1'b0;
                    end
                end
            end
        end
    end

    // serializer: the credit of a word seen in cycle u comes back in cycle u + credit_delay
    always @(posedge clk) begin
        cycle_number++;
        if (!rst_n) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                credit_due[slot] = 1'b0;
            end
            out_credit <= credit_force;
        end else begin
            // one credit per cycle, so a credit that meets another after a delay change waits behind it
            if (out_valid && !credit_hold) begin
                int slot;
                slot = cycle_number + credit_delay;
                while (credit_due[slot % SLOTS])
                    slot++;
                credit_due[slot % SLOTS] = 1'b1;
            end
            out_credit <= credit_force || credit_due[(cycle_number + 1) % SLOTS];
            credit_due[(cycle_number + 1) % SLOTS] = 1'b0;
        end
    end

    // reference model of the credit rule and the round robin, checked every cycle
    always @(posedge clk) begin
        int grant_source;
        logic [4:0] expect_grant;

        if (!rst_n) begin
            model_credit = CREDITS;
            model_return = 1'b0;
            model_last = 4;
            expect_valid = 1'b0;
            if (out_valid)
                fail("out_valid high in reset");
        end else begin
            if (out_valid != expect_valid)
                fail($sformatf("out_valid %0b, model %0b", out_valid, expect_valid));
            if (expect_valid && out_data !== expect_data)
                fail($sformatf("out_data %h, model %h", out_data, expect_data));
            if (out_valid)
                words_out++;

            grant_source = -1;
            if (model_credit > 0) begin
                for (int step = 1; step <= 5; step++) begin
                    if (grant_source < 0 && src_valid[(model_last + step) % 5])
                        grant_source = (model_last + step) % 5;
                end
            end
            expect_grant = grant_source < 0 ? 5'd0 : 5'd1 << grant_source;
            if (src_pop !== expect_grant)
                fail($sformatf("src_pop %b, model %b (credit %0d, last %0d, valid %b)", src_pop, expect_grant, model_credit, model_last, src_valid));

            expect_valid = grant_source >= 0;
            if (expect_valid) begin
                expect_data[31:0] = src_data[32 * grant_source +: 32];
                expect_data[34:32] = 3'(grant_source);
                expect_data[35] = ~^expect_data[34:0];
                model_last = grant_source;
                delivered[grant_source]++;
            end
            // the count takes each credit from the register at the pin, one cycle after it came
            model_credit = model_credit - (expect_valid ? 1 : 0) + (model_return ? 1 : 0);
            if (model_credit > CREDITS)
                model_credit = CREDITS;
            model_return = out_credit;
        end
    end

    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic set_sources(input int unsigned p0, input int unsigned p1, input int unsigned p2, input int unsigned p3, input int unsigned p4);
        arrival_percent[0] = p0;
        arrival_percent[1] = p1;
        arrival_percent[2] = p2;
        arrival_percent[3] = p3;
        arrival_percent[4] = p4;
    endtask

    // words per cycle over a window
    task automatic measure(input int length, input string name, output int words);
        int words_before;
        int counts_before [5];
        words_before = words_out;
        for (int source = 0; source < 5; source++) begin
            counts_before[source] = delivered[source];
        end
        cycles(length);
        words = words_out - words_before;
        $display("%s: %0d words in %0d cycles (per source %0d %0d %0d %0d %0d)", name, words, length,
                 delivered[0] - counts_before[0], delivered[1] - counts_before[1], delivered[2] - counts_before[2],
                 delivered[3] - counts_before[3], delivered[4] - counts_before[4]);
    endtask

    task automatic settle();
        set_sources(0, 0, 0, 0, 0);
        credit_hold = 1'b0;
        credit_force = 1'b0;
        cycles(60);
    endtask

    initial begin
        int words;

        errors = 0;
        words_out = 0;
        cycle_number = 0;
        credit_delay = 7;
        credit_hold = 1'b0;
        for (int source = 0; source < 5; source++) begin
            next_number[source] = 0;
            delivered[source] = 0;
        end
        set_sources(0, 0, 0, 0, 0);

        // credits returned during reset are ignored
        credit_force = 1'b1;
        rst_n = 1'b0;
        cycles(6);
        credit_force = 1'b0;
        cycles(1);
        rst_n = 1'b1;

        // every source saturated, credits back after seven cycles
        set_sources(100, 100, 100, 100, 100);
        cycles(40);
        measure(2000, "saturated, r = 7", words);
        if (words != 2000)
            fail("one word per cycle not reached at r = 7");
        for (int source = 0; source < 5; source++) begin
            if (delivered[source] < 400)
                fail($sformatf("source %0d served %0d times", source, delivered[source]));
        end

        // one cycle more in the loop costs throughput
        settle();
        credit_delay = 8;
        set_sources(100, 100, 100, 100, 100);
        cycles(40);
        measure(1760, "saturated, r = 8", words);
        if (words != 1600)
            fail("r = 8 did not give ten words in eleven cycles");
        credit_delay = 7;
        settle();

        // empty sources are skipped
        set_sources(0, 100, 0, 100, 0);
        cycles(40);
        measure(1000, "sources 1 and 3", words);
        if (words != 1000)
            fail("two sources did not share every cycle");
        settle();

        set_sources(0, 0, 0, 0, 100);
        cycles(40);
        measure(1000, "hit bus alone", words);
        if (words != 1000)
            fail("hit bus alone did not get every cycle");
        settle();

        // random arrivals and credit delays
        for (int round = 0; round < 12; round++) begin
            set_sources($urandom % 101, $urandom % 101, $urandom % 101, $urandom % 101, $urandom % 101);
            credit_delay = 1 + (round % 7);
            cycles(3000);
            settle();
        end
        credit_delay = 7;
        settle();

        // credits returned beyond the cap are lost: ten words and then nothing
        credit_force = 1'b1;
        cycles(30);
        credit_force = 1'b0;
        credit_hold = 1'b1;
        cycles(2);
        set_sources(100, 100, 100, 100, 100);
        measure(100, "credits held after an excess", words);
        if (words != CREDITS)
            fail($sformatf("%0d words sent on %0d credits", words, CREDITS));
        credit_hold = 1'b0;
        credit_force = 1'b1;
        cycles(10);
        credit_force = 1'b0;
        settle();

        // reset with credits outstanding and, since one comes back in every cycle, one in the register
        set_sources(100, 100, 100, 100, 100);
        cycles(500);
        @(negedge clk);
        if (!model_return)
            fail("bench: no credit in the register before the reset");
        rst_n = 1'b0;
        cycles(3);
        rst_n = 1'b1;
        credit_hold = 1'b1;
        measure(100, "after reset with credits outstanding", words);
        if (words != CREDITS)
            fail($sformatf("%0d words after reset, expected %0d", words, CREDITS));
        credit_hold = 1'b0;
        settle();

        $display("checked: %0d words, per source %0d %0d %0d %0d %0d", words_out, delivered[0], delivered[1], delivered[2], delivered[3], delivered[4]);
        if (words_out < 10000)
            fail("too little traffic checked");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
