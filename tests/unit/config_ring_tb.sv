module config_ring_tb;

    logic         cfg_clk = 1'b0;
    logic         clk = 1'b0;
    logic [3:0]   port_clk = 4'd0;
    logic         cfg_rst_n = 1'b0;
    logic         rst_n = 1'b0;
    logic [3:0]   link_rst_n = 4'd0;
    logic         cfg_in = 1'b0;
    logic         cfg_shift = 1'b0;
    logic         cfg_capture = 1'b0;
    logic         cfg_update = 1'b0;
    logic         cfg_out;
    logic [383:0] counters = '0;
    logic [255:0] parity_count;
    logic [63:0]  framing_count;
    logic [63:0]  overflow_count;
    logic [3:0]   port_enable;
    logic [11:0]  lane_map;
    logic [3:0]   config_loaded;
    logic [15:0]  allowed [4][$];
    int           errors = 0;
    int           strays = 0;

    for (genvar n = 0; n < 4; n++) begin : g_counters
        assign parity_count[64 * n +: 64] = counters[96 * n +: 64];
        assign framing_count[16 * n +: 16] = counters[96 * n + 64 +: 16];
        assign overflow_count[16 * n +: 16] = counters[96 * n + 80 +: 16];
    end

    config_ring u_dut (
        .cfg_clk        (cfg_clk),
        .cfg_rst_n      (cfg_rst_n),
        .cfg_in         (cfg_in),
        .cfg_shift      (cfg_shift),
        .cfg_capture    (cfg_capture),
        .cfg_update     (cfg_update),
        .cfg_out        (cfg_out),
        .clk            (clk),
        .rst_n          (rst_n),
        .parity_count   (parity_count),
        .framing_count  (framing_count),
        .overflow_count (overflow_count),
        .port_clk       (port_clk),
        .link_rst_n     (link_rst_n),
        .port_enable    (port_enable),
        .lane_map       (lane_map),
        .config_loaded  (config_loaded),
        .test_mode      (1'b0),
        .scan_en        (1'b0)
    );

    // clocks, the port clocks slightly apart so the phases drift
    always #25.0 cfg_clk = !cfg_clk;
    always #4.25 clk = !clk;
    always #9.93 port_clk[0] = !port_clk[0];
    always #10.0 port_clk[1] = !port_clk[1];
    always #10.07 port_clk[2] = !port_clk[2];
    always #10.11 port_clk[3] = !port_clk[3];

    // a loaded copy only ever holds a value that the shadow held
    for (genvar n = 0; n < 4; n++) begin : g_monitor
        always @(posedge port_clk[n]) begin
            if (config_loaded[n] && !held(n, {lane_map[3 * n +: 3], port_enable[n]})) begin
                if (strays < 10)
                    $display("FAIL %0t port %0d copy %b was never in the shadow", $time, n,
                             {lane_map[3 * n +: 3], port_enable[n]});
                strays++;
                errors++;
            end
        end
    end

    function automatic bit held(input int n, input logic [3:0] value);
        foreach (allowed[n][i])
            if (allowed[n][i] === value)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic logic [15:0] copies();
        logic [15:0] value;
        for (int n = 0; n < 4; n++)
            value[4 * n +: 4] = {lane_map[3 * n +: 3], port_enable[n]};
        return value;
    endfunction

    task automatic allow(input logic [15:0] shadow);
        for (int n = 0; n < 4; n++)
            allowed[n].push_back(shadow[4 * n +: 4]);
    endtask

    task automatic settle(input logic [15:0] shadow);
        for (int n = 0; n < 4; n++) begin
            allowed[n].delete();
            allowed[n].push_back(shadow[4 * n +: 4]);
        end
    endtask

    task automatic check_copies(input logic [15:0] shadow, input string when);
        if (config_loaded !== 4'hf || copies() !== shadow) begin
            $display("FAIL %0t copies %h loaded %b %s, expected %h", $time, copies(), config_loaded,
                     when, shadow);
            errors++;
        end
    endtask

    // ring access, driven away from the rising edge
    task automatic cycle();
        @(posedge cfg_clk);
        #5.0;
    endtask

    task automatic shift_in(input logic [400:0] image);
        cfg_shift = 1'b1;
        for (int i = 0; i <= 400; i++) begin
            cfg_in = image[i];
            cycle();
        end
        cfg_shift = 1'b0;
    endtask

    task automatic update();
        cfg_update = 1'b1;
        cycle();
        cfg_update = 1'b0;
    endtask

    task automatic capture();
        cfg_capture = 1'b1;
        cycle();
        cfg_capture = 1'b0;
    endtask

    task automatic read_out(output logic [400:0] image);
        capture();
        cfg_shift = 1'b1;
        for (int i = 0; i <= 400; i++) begin
            image[i] = cfg_out;
            cfg_in = cfg_out;
            cycle();
        end
        cfg_shift = 1'b0;
    endtask

    task automatic configure(input logic [15:0] shadow);
        shift_in({384'd0, shadow, 1'b0});
        allow(shadow);
        update();
    endtask

    task automatic start_up();
        cfg_rst_n = 1'b0;
        rst_n = 1'b0;
        link_rst_n = 4'd0;
        settle(16'hffff);
        #400.0;
        cycle();
        cfg_rst_n = 1'b1;
        rst_n = 1'b1;
        link_rst_n = 4'hf;
        #1000.0;
        check_copies(16'hffff, "1 us after reset");
    endtask

    // transfer loop
    task automatic check_transfer();
        logic [15:0] first;
        logic [15:0] second;
        logic [15:0] third;
        first = 16'h7e3c;
        second = 16'h4a53;
        third = {1'b1, second[15:1]};

        configure(first);
        #1000.0;
        check_copies(first, "1 us after an update");
        settle(first);

        // two updates of different values one ring cycle apart
        shift_in({383'd1, second, 1'b0});
        allow(second);
        allow(third);
        cfg_update = 1'b1;
        cfg_shift = 1'b1;
        cycle();
        cfg_shift = 1'b0;
        cycle();
        cfg_update = 1'b0;
        #1000.0;
        check_copies(third, "1 us after back-to-back updates");
        settle(third);

        // ring reset new_counts an even number of updates
        configure(first);
        configure(second);
        allow(16'hffff);
        cfg_rst_n = 1'b0;
        #400.0;
        cycle();
        cfg_rst_n = 1'b1;
        #1000.0;
        check_copies(16'hffff, "1 us after a ring reset");
        settle(16'hffff);

        // port resets alone and a core reset alone keep the shadow
        configure(first);
        #1000.0;
        settle(first);
        for (int n = 0; n < 4; n++) begin
            link_rst_n[n] = 1'b0;
            #400.0;
            if (config_loaded[n] !== 1'b0) begin
                $display("FAIL port %0d still loaded during its reset", n);
                errors++;
            end
            link_rst_n[n] = 1'b1;
            #1000.0;
            check_copies(first, $sformatf("1 us after a reset of port %0d", n));
        end
        rst_n = 1'b0;
        #400.0;
        rst_n = 1'b1;
        #1000.0;
        check_copies(first, "1 us after a core reset");
    endtask

    // snapshot loop
    task automatic check_snapshot();
        logic [400:0] image;
        logic [400:0] again;
        logic [383:0] old_counts;
        logic [383:0] new_counts;
        realtime      reset_delay [2] = '{1.0, 40.0};
        old_counts = {12{32'h0badf00d}};
        new_counts = {12{32'h600dcafe}};

        // counters from new_counts the update, status within eight cycles
        for (int gap = 0; gap < 12; gap++) begin
            counters = old_counts;
            update();
            counters = new_counts;
            // the ring has the status bit at cfg_out, so no shift is needed for it
            if (gap > 0) begin
                for (int k = 1; k < gap; k++)
                    cycle();
                update();
            end
            for (int k = 1; k < 8; k++)
                cycle();
            capture();
            if (cfg_out !== 1'b1) begin
                $display("FAIL status %b 8 cycles after an update, second update %0d cycles after the first",
                         cfg_out, gap);
                errors++;
            end
        end
        read_out(image);
        if (image[0] !== 1'b1 || image[400:17] !== new_counts) begin
            $display("FAIL readback status %b, counters %s", image[0],
                     image[400:17] === new_counts ? "after the update" : "wrong");
            errors++;
        end

        // repeated captures load the same snapshot
        counters = old_counts;
        #500.0;
        read_out(again);
        if (again !== image) begin
            $display("FAIL a repeated capture changed the readback");
            errors++;
        end

        // a capture in the cycle new_counts an update, and one given with the update
        update();
        capture();
        if (cfg_out !== 1'b0) begin
            $display("FAIL status %b in the cycle after an update", cfg_out);
            errors++;
        end
        #500.0;
        cfg_update = 1'b1;
        cfg_capture = 1'b1;
        cycle();
        cfg_update = 1'b0;
        cfg_capture = 1'b0;
        if (cfg_out !== 1'b1) begin
            $display("FAIL capture with update loaded status %b, expected the status before it", cfg_out);
            errors++;
        end
        capture();
        if (cfg_out !== 1'b0) begin
            $display("FAIL status %b after capture with update", cfg_out);
            errors++;
        end

        // a core reset with a request open, before the core has seen it and after it has
        // acknowledged: status 0 within 4 cycles, then a snapshot of the cleared counters
        foreach (reset_delay[i]) begin
            #500.0;
            counters = new_counts;
            cfg_update = 1'b1;
            @(posedge cfg_clk);
            fork
                begin
                    #5.0;
                    cfg_update = 1'b0;
                end
                begin
                    #(reset_delay[i]);
                    rst_n = 1'b0;
                    counters = '0;
                end
            join
            for (int k = 1; k < 4; k++)
                cycle();
            capture();
            if (cfg_out !== 1'b0) begin
                $display("FAIL status %b 4 cycles into a core reset %0.1f ns after an update", cfg_out,
                         reset_delay[i]);
                errors++;
            end
            #400.0;
            rst_n = 1'b1;
            #500.0;
            read_out(image);
            if (image[0] !== 1'b1 || image[400:17] !== 384'd0) begin
                $display("FAIL after a core reset %0.1f ns after an update: status %b, counters %s",
                         reset_delay[i], image[0], image[400:17] === 384'd0 ? "cleared" : "not cleared");
                errors++;
            end
        end

        // a core reset with no request open changes nothing
        counters = new_counts;
        update();
        #500.0;
        read_out(image);
        rst_n = 1'b0;
        counters = '0;
        #400.0;
        rst_n = 1'b1;
        #500.0;
        read_out(again);
        if (again !== image || again[0] !== 1'b1) begin
            $display("FAIL a core reset with no request open changed the readback");
            errors++;
        end

        // a ring reset asks for a snapshot when it ends
        counters = old_counts;
        allow(16'hffff);
        cfg_rst_n = 1'b0;
        #400.0;
        if (cfg_out !== 1'b0) begin
            $display("FAIL cfg_out %b during a ring reset", cfg_out);
            errors++;
        end
        cycle();
        cfg_rst_n = 1'b1;
        #500.0;
        read_out(image);
        if (image[0] !== 1'b1 || image[400:17] !== old_counts || image[16:1] !== 16'hffff) begin
            $display("FAIL after a ring reset: status %b, shadow %h, counters %s", image[0], image[16:1],
                     image[400:17] === old_counts ? "new" : "old");
            errors++;
        end
    endtask

    initial begin
        start_up();
        check_transfer();
        check_snapshot();
        if (errors != 0)
            $fatal(1, "config_ring: %0d failures", errors);
        $display("PASS config_ring");
        $finish;
    end

endmodule
