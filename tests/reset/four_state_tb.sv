`timescale 1ns / 1ps

module four_state_tb;

    localparam int PORTS = 4;
    localparam int WORDS = 8;
    localparam int QUIET_PORT = 3;
    localparam real ASSERT_NS = 1.0;
    localparam real RESET_NS = 400.0;
    localparam real WATCH_NS = 1000.0;
    localparam real LAUNCH_NS = 2.0;
    localparam real DRAIN_NS = 2000.0;
    localparam real TIMEOUT_NS = 60000.0;

    logic             clk = 1'b0;
    logic             rst_n = 1'b1;
    logic [PORTS-1:0] port_clk = '0;
    logic [PORTS-1:0] port_rst_n = '1;
    logic [PORTS-1:0] port_frame = '0;
    logic [5:0]       port_lane [PORTS];
    logic             cfg_clk = 1'b0;
    logic             cfg_rst_n = 1'b1;
    logic             cfg_shift = 1'b0;
    logic             cfg_capture = 1'b0;
    logic             cfg_update = 1'b0;
    logic             hit_ready;
    logic             out_valid;
    logic [35:0]      out_data;
    logic             out_credit;
    logic [1:0]       credit_delay = '0;
    logic             cfg_out;
    logic [7:0]       scan_out;
    logic [10:0]      control;
    logic [400:0]     readback;

    int errors = 0;
    int checks = 0;
    int words_checked = 0;
    bit in_reset = 1'b0;
    bit watching = 1'b0;
    bit running = 1'b0;
    int phase = 0;
    int clk_edges_after_reset = -1;
    int ready_edge = -1;

    // words sent and received per port, in order, and the framing errors sent
    logic [31:0]      sent_word [PORTS][2 * WORDS];
    int               sent [PORTS];
    int               received [PORTS];
    int               framing_sent [PORTS];
    logic [PORTS-1:0] first_done = '0;
    logic [PORTS-1:0] second_done = '0;

    palila_rdm u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .p0_clk      (port_clk[0]),
        .p0_rst_n    (port_rst_n[0]),
        .p0_frame    (port_frame[0]),
        .p0_lane     (port_lane[0]),
        .p1_clk      (port_clk[1]),
        .p1_rst_n    (port_rst_n[1]),
        .p1_frame    (port_frame[1]),
        .p1_lane     (port_lane[1]),
        .p2_clk      (port_clk[2]),
        .p2_rst_n    (port_rst_n[2]),
        .p2_frame    (port_frame[2]),
        .p2_lane     (port_lane[2]),
        .p3_clk      (port_clk[3]),
        .p3_rst_n    (port_rst_n[3]),
        .p3_frame    (port_frame[3]),
        .p3_lane     (port_lane[3]),
        .hit_valid   (1'b0),
        .hit_data    (32'd0),
        .hit_ready   (hit_ready),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .out_credit  (out_credit),
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (cfg_rst_n),
        .cfg_in      (1'b0),
        .cfg_shift   (cfg_shift),
        .cfg_capture (cfg_capture),
        .cfg_update  (cfg_update),
        .cfg_out     (cfg_out),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // functional clocks, out of phase with each other
    initial begin
        #0.7;
        forever #4.25 clk = !clk;
    end
    initial begin
        #3.1;
        forever #25.0 cfg_clk = !cfg_clk;
    end
    for (genvar n = 0; n < PORTS; n++) begin : g_port_clock
        initial begin
            #(1.3 + 2.9 * n);
            forever #10.0 port_clk[n] = !port_clk[n];
        end
    end

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("FAIL %0.1f ns: %s", $realtime, message);
    endfunction

    // readback faults are few, and the sampled checks may have used up the lines before them
    function automatic void fail_readback(string message);
        errors++;
        $display("FAIL %0.1f ns: %s", $realtime, message);
    endfunction

    function automatic logic [31:0] event_word(int port, int index);
        return 32'h9e3779b9 * (64 * port + index + 1);
    endfunction

    // link transmitters
    for (genvar n = 0; n < PORTS; n++) begin : g_link
        localparam real LANE_DELAY_NS = LAUNCH_NS + 0.5 * n;

        // beat b of a word: frame in beats 0 and 1, event bit 8l + b on data lane l,
        // parity of one nibble on lane 4, spare lane low
        function automatic logic [6:0] beat(logic [31:0] data, int b);
            logic [6:0] value;
            value[6] = b < 2;
            for (int l = 0; l < 4; l++)
                value[l] = data[8 * l + b];
            value[4] = ^data[8 * (b % 4) + 4 * (b / 4) +: 4];
            value[5] = 1'b0;
`ifdef UNKNOWN_LANES_PORT
            if (n == `UNKNOWN_LANES_PORT)
                value[3:0] = 4'bxxxx;
`endif
            return value;
        endfunction

        // called at a rising edge, returns at the next one, where the pair is captured
        task automatic send_pair(logic [6:0] even, logic [6:0] odd);
            #(LANE_DELAY_NS);
            {port_frame[n], port_lane[n]} = even;
            @(negedge port_clk[n]);
            #(LANE_DELAY_NS);
            {port_frame[n], port_lane[n]} = odd;
            @(posedge port_clk[n]);
        endtask

        task automatic send_word(logic [31:0] data);
            sent_word[n][sent[n]] = data;
            sent[n]++;
            for (int k = 0; k < 4; k++)
                send_pair(beat(data, 2 * k), beat(data, 2 * k + 1));
        endtask

        // the first pairs of a word, which the next word's strobe ends as a framing error
        task automatic send_aborted(logic [31:0] data, int pairs);
            framing_sent[n]++;
            for (int k = 0; k < pairs; k++)
                send_pair(beat(data, 2 * k), beat(data, 2 * k + 1));
        endtask

        initial begin
            port_lane[n] = '0;
            sent[n] = 0;
            received[n] = 0;
            framing_sent[n] = 0;

            // after the first reset: a framing error first, while slots 1 to 3 have
            // never been loaded, then a stream of words
            wait (phase == 1);
            @(posedge port_clk[n]);
            if (n != QUIET_PORT) begin
                send_aborted(event_word(n, 60), 1);
                for (int k = 0; k < WORDS; k++)
                    send_word(event_word(n, k));
                send_pair('0, '0);
            end
            first_done[n] = 1'b1;

            // a port reset alone, and a framing error in the first word that the port
            // must accept after it, which starts at the fourth rising edge. The quiet port
            // still has unknown slots there, the others hold pairs of earlier words.
            wait (phase == 2);
            @(posedge port_clk[n]);
            #(LANE_DELAY_NS);
            port_rst_n[n] = 1'b0;
            #(RESET_NS);
            port_rst_n[n] = 1'b1;
            repeat (3)
                @(posedge port_clk[n]);
            send_aborted(event_word(n, 61), 3);
            for (int k = WORDS; k < 2 * WORDS; k++)
                send_word(event_word(n, k));
            send_pair('0, '0);
            second_done[n] = 1'b1;
        end
    end

    // the serializer returns each credit two cycles after its word
    always @(negedge clk)
        credit_delay <= {credit_delay[0], out_valid === 1'b1};

    assign out_credit = credit_delay[1];

    // control outputs, never unknown once reset has been applied, and at their reset values during it
    assign control = {hit_ready, out_valid, cfg_out, scan_out};

    always @(negedge clk) begin
        if (in_reset || running) begin
            checks++;
            if ((^control) === 1'bx)
                fail($sformatf("hit_ready %b, out_valid %b, cfg_out %b, scan_out %b", hit_ready, out_valid, cfg_out, scan_out));
        end
        if (in_reset && control !== 11'd0)
            fail($sformatf("in reset: hit_ready %b, out_valid %b, cfg_out %b, scan_out %b", hit_ready, out_valid, cfg_out, scan_out));
        if (watching && (out_valid !== 1'b0 || cfg_out !== 1'b0))
            fail($sformatf("idle after reset: out_valid %b, cfg_out %b", out_valid, cfg_out));
    end

    // output words: known, odd parity, from a port and in the order sent; zero while idle
    always @(negedge clk) begin : output_words
        int source;
        if ((in_reset || running) && out_valid === 1'b1) begin
            words_checked++;
            source = (^out_data[34:32]) === 1'bx ? PORTS : int'(out_data[34:32]);
            if ((^out_data) === 1'bx)
                fail($sformatf("out_data %h with out_valid 1", out_data));
            else if (out_data[35] !== ~^out_data[34:0])
                fail($sformatf("out_data %h has even parity", out_data));
            else if (source >= PORTS)
                fail($sformatf("out_data %h from source %0d, the hit bus is idle", out_data, source));
            else if (received[source] >= sent[source])
                fail($sformatf("out_data %h, a word that port %0d was not sent", out_data, source));
            else if (out_data[31:0] !== sent_word[source][received[source]])
                fail($sformatf("port %0d word %0d is %h, sent %h", source, received[source], out_data[31:0],
                               sent_word[source][received[source]]));
            if (source < PORTS && received[source] < sent[source])
                received[source]++;
        end else if ((in_reset || running) && out_data !== 36'd0) begin
            fail($sformatf("out_data %h while out_valid is %b", out_data, out_valid));
        end
    end

    always @(posedge clk)
        if (clk_edges_after_reset >= 0) begin
            clk_edges_after_reset++;
            if (hit_ready === 1'b1 && ready_edge < 0)
                ready_edge = clk_edges_after_reset;
        end

    function automatic bit all_delivered();
        for (int n = 0; n < PORTS; n++)
            if (received[n] != sent[n])
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic wait_delivered(string stage);
        realtime start;
        start = $realtime;
        while (!all_delivered() && $realtime - start < DRAIN_NS)
            #10.0;
        for (int n = 0; n < PORTS; n++)
            if (received[n] != sent[n])
                fail($sformatf("%s: port %0d delivered %0d of %0d words", stage, n, received[n], sent[n]));
    endtask

    // an update of the reset ring requests a counter snapshot, which a capture
    // loads into the ring 12 cfg_clk cycles later; the ring is then shifted out
    task automatic read_ring();
        @(negedge cfg_clk);
        cfg_update = 1'b1;
        @(negedge cfg_clk);
        cfg_update = 1'b0;
        repeat (12)
            @(negedge cfg_clk);
        cfg_capture = 1'b1;
        @(negedge cfg_clk);
        cfg_capture = 1'b0;
        cfg_shift = 1'b1;
        for (int i = 0; i <= 400; i++) begin
            readback[i] = cfg_out;
            @(negedge cfg_clk);
        end
        cfg_shift = 1'b0;
    endtask

    task automatic check_ring();
        if ((^readback) === 1'bx)
            fail_readback($sformatf("ring readback has unknown bits: %h", readback));
        if (readback[0] !== 1'b1)
            fail_readback($sformatf("snapshot status %b", readback[0]));
        for (int n = 0; n < PORTS; n++) begin
            if (readback[1 + 4 * n +: 4] !== 4'b1111)
                fail_readback($sformatf("port %0d enable and lane map %b, expected the defaults", n, readback[1 + 4 * n +: 4]));
            for (int l = 0; l < 4; l++)
                if (readback[17 + 96 * n + 16 * l +: 16] !== 16'd0)
                    fail_readback($sformatf("port %0d lane %0d parity errors %0d", n, l, readback[17 + 96 * n + 16 * l +: 16]));
            if (readback[81 + 96 * n +: 16] !== 16'(framing_sent[n]))
                fail_readback($sformatf("port %0d framing errors %0d, sent %0d", n, readback[81 + 96 * n +: 16], framing_sent[n]));
            if (readback[97 + 96 * n +: 16] !== 16'd0)
                fail_readback($sformatf("port %0d overflow words %0d", n, readback[97 + 96 * n +: 16]));
        end
    endtask

    initial begin
        #(TIMEOUT_NS);
        $display("FAIL %0.1f ns: timeout", $realtime);
        $display("FOUR STATE FAIL: timeout after %0d errors", errors);
        $fatal(1);
    end

    initial begin
        // every reset pin high at time 0 and low shortly after, so that each asynchronous clear sees an edge
        #(ASSERT_NS);
        rst_n = 1'b0;
        port_rst_n = '0;
        cfg_rst_n = 1'b0;
        #10.0;
        in_reset = 1'b1;
        #(RESET_NS - 10.0);
        in_reset = 1'b0;
        rst_n = 1'b1;
        port_rst_n = '1;
        cfg_rst_n = 1'b1;
        running = 1'b1;
        watching = 1'b1;
        clk_edges_after_reset = 0;
        #(WATCH_NS);
        watching = 1'b0;
        if (ready_edge < 3 || ready_edge > 8)
            fail($sformatf("hit_ready rose at clk edge %0d after reset", ready_edge));

        // link traffic, which starts more than 1 us after the resets end
        #100.0;
        phase = 1;
        wait (first_done == '1);
        wait_delivered("after the first reset");
        phase = 2;
        wait (second_done == '1);
        wait_delivered("after the port resets");

        read_ring();
        check_ring();
        if (hit_ready !== 1'b1)
            fail($sformatf("hit_ready %b while the hit bus is idle", hit_ready));
        if (words_checked != 2 * WORDS * (PORTS - 1) + WORDS)
            fail($sformatf("%0d output words checked", words_checked));

        if (errors == 0) begin
            $display("FOUR STATE PASS: %0d samples, %0d words and %0d framing errors through the ports, hit_ready up at clk edge %0d after reset",
                     checks, words_checked, framing_sent[0] + framing_sent[1] + framing_sent[2] + framing_sent[3], ready_edge);
            $finish;
        end else begin
            $display("FOUR STATE FAIL: %0d errors in %0d samples", errors, checks);
            $fatal(1);
        end
    end

endmodule
