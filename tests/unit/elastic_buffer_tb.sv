module elastic_buffer_tb;

    parameter int EB_DEPTH = 24;

    localparam int STATES = 2 * EB_DEPTH;
    localparam int FIRST_INDEX = 32 - EB_DEPTH;

    logic        port_clk = 1'b0;
    logic        clk = 1'b0;
    logic        core_clock_on = 1'b1;
    logic        link_rst_n = 1'b0;
    logic        rst_n = 1'b0;
    logic        wr_valid = 1'b0;
    logic [40:0] wr_word = '0;
    logic        rd_valid;
    logic [40:0] rd_word;
    logic        rd_pop;
    logic        popping = 1'b0;
    logic        checking = 1'b1;
    int          errors = 0;
    int          received = 0;
    logic [40:0] expected [$];

    elastic_buffer #(
        .EB_DEPTH (EB_DEPTH)
    ) u_dut (
        .port_clk   (port_clk),
        .link_rst_n (link_rst_n),
        .wr_valid   (wr_valid),
        .wr_word    (wr_word),
        .clk        (clk),
        .rst_n      (rst_n),
        .rd_valid   (rd_valid),
        .rd_word    (rd_word),
        .rd_pop     (rd_pop),
        .test_mode  (1'b0),
        .scan_en    (1'b0)
    );

    always #10.0 port_clk = !port_clk;

    always #4.25 begin
        if (core_clock_on)
            clk = !clk;
    end

    assign rd_pop = rd_valid && popping;

    // words come out in the order they were written
    always @(posedge clk) begin
        if (rd_pop && checking) begin
            received++;
            if (expected.size() == 0) begin
                $display("FAIL unexpected word %h", rd_word);
                errors++;
            end else begin
                if (rd_word !== expected[0]) begin
                    $display("FAIL word %0d is %h, expected %h", received, rd_word, expected[0]);
                    errors++;
                end
                void'(expected.pop_front());
            end
        end
    end

    function automatic logic [5:0] gray(input int index);
        return 6'(index ^ (index >> 1));
    endfunction

    // crossing code of pointer position k: the middle of the reflected code,
    // offset so that position 0 is all zeros
    function automatic logic [5:0] code_of(input int position);
        return gray(FIRST_INDEX + position) ^ gray(FIRST_INDEX);
    endfunction

    function automatic int ones(input logic [5:0] value);
        int count;
        count = 0;
        for (int b = 0; b < 6; b++)
            count += int'(value[b]);
        return count;
    endfunction

    task automatic write_word(input logic [40:0] word);
        @(negedge port_clk);
        wr_valid = 1'b1;
        wr_word = word;
        expected.push_back(word);
        @(negedge port_clk);
        wr_valid = 1'b0;
    endtask

    task automatic start_up();
        link_rst_n = 1'b0;
        rst_n = 1'b0;
        #400.0;
        @(negedge port_clk);
        link_rst_n = 1'b1;
        rst_n = 1'b1;
        #400.0;
        if (u_dut.write_hold || u_dut.read_hold) begin
            $display("FAIL buffer still in reset 400 ns after both resets ended");
            errors++;
        end
    endtask

    task automatic check_pointer_sequence();
        logic [5:0] codes [STATES + 1];
        logic [5:0] seen;
        popping = 1'b1;
        codes[0] = u_dut.write_code;
        for (int k = 1; k <= STATES; k++) begin
            write_word({1'b0, 8'(k), 32'(k * 32'h01010101)});
            codes[k] = u_dut.write_code;
        end
        #200.0;
        for (int k = 0; k <= STATES; k++) begin
            if (codes[k] !== code_of(k % STATES)) begin
                $display("FAIL write code %0d is %b, expected %b", k, codes[k], code_of(k % STATES));
                errors++;
            end
        end
        for (int k = 0; k < STATES; k++) begin
            if (ones(codes[k] ^ codes[k + 1]) != 1) begin
                $display("FAIL step %0d to %0d changes %0d bits", k, k + 1, ones(codes[k] ^ codes[k + 1]));
                errors++;
            end
        end
        for (int j = 0; j < STATES; j++) begin
            for (int k = j + 1; k < STATES; k++) begin
                if (codes[j] === codes[k]) begin
                    $display("FAIL states %0d and %0d share code %b", j, k, codes[j]);
                    errors++;
                end
            end
        end
        seen = u_dut.read_code;
        if (seen !== codes[STATES]) begin
            $display("FAIL read code %b after %0d words, expected %b", seen, STATES, codes[STATES]);
            errors++;
        end
        if (received != STATES || expected.size() != 0) begin
            $display("FAIL %0d of %0d words read", received, STATES);
            errors++;
        end
        popping = 1'b0;
    endtask

    // every pair of pointer positions, both sides
    task automatic check_fill_levels();
        int level;
        core_clock_on = 1'b0;
        #50.0;
        for (int w = 0; w < STATES; w++) begin
            for (int r = 0; r < STATES; r++) begin
                level = (w - r + STATES) % STATES;
                force u_dut.write_index = 6'(FIRST_INDEX + w);
                force u_dut.read_code_seen = code_of(r);
                force u_dut.write_code_seen = code_of(w);
                force u_dut.read_index = 6'(FIRST_INDEX + r);
                #1.0;
                if (int'(u_dut.write_level) != level || u_dut.full !== (level == EB_DEPTH)) begin
                    $display("FAIL write side at %0d, %0d: level %0d full %b, expected %0d",
                             w, r, u_dut.write_level, u_dut.full, level);
                    errors++;
                end
                if (int'(u_dut.read_level) != level || u_dut.empty !== (level == 0)) begin
                    $display("FAIL read side at %0d, %0d: level %0d empty %b, expected %0d",
                             w, r, u_dut.read_level, u_dut.empty, level);
                    errors++;
                end
            end
        end
        release u_dut.write_index;
        release u_dut.read_code_seen;
        release u_dut.write_code_seen;
        release u_dut.read_index;
        core_clock_on = 1'b1;
    endtask

    task automatic check_fill_stopped();
        core_clock_on = 1'b0;
        #50.0;
        for (int k = 0; k < EB_DEPTH; k++) begin
            if (u_dut.full) begin
                $display("FAIL full after %0d words", k);
                errors++;
            end
            write_word({1'b1, 8'hff - 8'(k), 32'hdead0000 + 32'(k)});
        end
        #100.0;
        if (!u_dut.full || int'(u_dut.write_level) != EB_DEPTH) begin
            $display("FAIL not full after %0d words, level %0d", EB_DEPTH, u_dut.write_level);
            errors++;
        end
        received = 0;
        popping = 1'b1;
        core_clock_on = 1'b1;
        #(20.0 * EB_DEPTH + 200.0);
        if (received != EB_DEPTH || expected.size() != 0) begin
            $display("FAIL drained %0d of %0d words", received, EB_DEPTH);
            errors++;
        end
        if (rd_valid || u_dut.write_level != 6'd0) begin
            $display("FAIL buffer not empty after the drain");
            errors++;
        end
        popping = 1'b0;
    endtask

    // a reset of either side alone, at its minimum length, mid-traffic
    task automatic check_reset(input bit port_side);
        realtime start;
        realtime acknowledged;
        popping = 1'b1;
        checking = 1'b0;
        fork
            begin
                for (int k = 0; k < 12; k++)
                    write_word({1'b0, 8'h5a, 32'(k)});
            end
            begin
                #130.0;
                start = $realtime;
                if (port_side)
                    link_rst_n = 1'b0;
                else
                    rst_n = 1'b0;
                wait (u_dut.write_ack === 1'b1);
                acknowledged = $realtime;
                #(start + 400.0 - $realtime);
                if (port_side)
                    link_rst_n = 1'b1;
                else
                    rst_n = 1'b1;
                $display("%s reset: pointer cleared %0.1f ns after the reset began, released after %0.1f ns",
                         port_side ? "port" : "core", acknowledged - start, $realtime - start);
                if (acknowledged - start > 300.0) begin
                    $display("FAIL pointer cleared %0.1f ns into the reset", acknowledged - start);
                    errors++;
                end
            end
        join
        #400.0;
        expected.delete();
        checking = 1'b1;
        if (u_dut.write_hold || u_dut.read_hold || rd_valid) begin
            $display("FAIL buffer not back in service after a %s reset", port_side ? "port" : "core");
            errors++;
        end
        received = 0;
        for (int k = 0; k < 4; k++)
            write_word({1'b0, 8'ha5, 32'hbeef0000 + 32'(k)});
        #200.0;
        if (received != 4 || expected.size() != 0) begin
            $display("FAIL %0d of 4 words after a %s reset", received, port_side ? "port" : "core");
            errors++;
        end
        popping = 1'b0;
    endtask

    // a port reset alone with the read pointer half way round its code. a read code
    // left over from before the reset would then look like a full buffer to the
    // write side, which drops every word that follows.
    task automatic check_port_reset_half_way();
        start_up();
        popping = 1'b1;
        received = 0;
        for (int k = 0; k < EB_DEPTH; k++)
            write_word({1'b0, 8'h3c, 32'hcafe0000 + 32'(k)});
        #200.0;
        if (received != EB_DEPTH || expected.size() != 0) begin
            $display("FAIL %0d of %0d words read before the port reset", received, EB_DEPTH);
            errors++;
        end

        link_rst_n = 1'b0;
        #400.0;
        @(negedge port_clk);
        link_rst_n = 1'b1;
        #400.0;
        if (u_dut.write_hold || u_dut.full || u_dut.write_level != 6'd0) begin
            $display("FAIL write side at level %0d, full %b after a port reset %0d words into the code",
                     u_dut.write_level, u_dut.full, EB_DEPTH);
            errors++;
        end

        received = 0;
        for (int k = 0; k < 4; k++)
            write_word({1'b0, 8'hc3, 32'hf00d0000 + 32'(k)});
        #200.0;
        if (received != 4 || expected.size() != 0) begin
            $display("FAIL %0d of 4 words after a port reset %0d words into the code", received, EB_DEPTH);
            errors++;
        end
        popping = 1'b0;
    endtask

    initial begin
        start_up();
        check_pointer_sequence();
        check_fill_levels();
        start_up();
        check_fill_stopped();
        check_port_reset_half_way();
        check_reset(1'b1);
        check_reset(1'b0);
        if (errors != 0)
            $fatal(1, "elastic_buffer EB_DEPTH=%0d: %0d failures", EB_DEPTH, errors);
        $display("PASS elastic_buffer EB_DEPTH=%0d", EB_DEPTH);
        $finish;
    end

endmodule
