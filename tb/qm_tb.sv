// Thunersee-QM top-level testbench

`timescale 1ns/1ps

module qm_tb;

    import qm_model_pkg::*;
    import qm_tb_pkg::*;

    localparam int WATCHDOG_CYCLES = 20000;
    localparam int READY_TIMEOUT = 600;
    localparam int RESET_QUIET = 8;
    localparam int RESET_REACH = 4;
    localparam int TABLE_CLEAR_CYCLES = 128;

    localparam int ADDRESS_ID = 'h000;
    localparam int ADDRESS_STATUS = 'h004;
    localparam int ADDRESS_CONTROL = 'h010;
    localparam int ADDRESS_PARITY_INJECT = 'h014;
    localparam int ADDRESS_PARITY_STATUS = 'h018;
    localparam int ADDRESS_CLASS_LIMIT = 'h020;
    localparam int ADDRESS_BIST_CONTROL = 'h040;
    localparam int ADDRESS_BIST_STATUS = 'h044;
    localparam int ADDRESS_BIST_FAIL_LOW = 'h048;
    localparam int ADDRESS_BIST_FAIL_HIGH = 'h04C;
    localparam int ADDRESS_BIST_CYCLES = 'h050;
    localparam int ADDRESS_DROP_COUNT = 'h100;
    localparam int ID_VALUE = 32'h51D0_7001;

    // Clocks and resets
    real core_period = 1.176;
    real fabric_period = 2.5;
    logic core_clk = 0;
    logic fabric_clk = 0;
    logic core_rst_n = 0;
    logic fabric_rst_n = 0;

    // West edge
    logic [7:0] enq_valid = '0;
    logic [55:0] enq_queue = '0;
    logic [79:0] enq_cell = '0;
    logic [7:0] enq_sop = '0;
    logic [7:0] enq_eop = '0;
    logic [23:0] enq_class = '0;
    logic [7:0] enq_credit;
    logic [7:0] deq_valid = '0;
    logic [55:0] deq_queue = '0;
    logic [7:0] deq_credit;
    logic [7:0] free_valid;
    logic [79:0] free_cell;
    logic [7:0] free_credit = '0;

    // East edge
    logic [7:0] ptr_valid;
    logic [79:0] ptr_cell;
    logic [7:0] ptr_sop;
    logic [7:0] ptr_eop;
    logic [55:0] ptr_queue;
    logic [7:0] ptr_empty;
    logic [7:0] ptr_error;

    // North edge
    logic hsel = 0;
    logic [11:0] haddr = '0;
    logic [1:0] htrans = '0;
    logic hwrite = 0;
    logic [2:0] hsize = '0;
    logic [31:0] hwdata = '0;
    logic hready;
    logic [31:0] hrdata;
    logic hreadyout;
    logic hresp;

    // South edge
    logic scan_enable = 0;
    logic test_mode = 0;
    logic mbist_mode = 0;
    logic [3:0] scan_in = '0;
    logic [3:0] scan_out;
    logic [63:0] slice_scan_in = '0;
    logic [63:0] slice_scan_out;

    // One slave on the bus, so its own ready closes the loop
    assign hready = hreadyout;

    qm_top dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .fabric_clk(fabric_clk),
        .fabric_rst_n(fabric_rst_n),
        .enq_valid(enq_valid),
        .enq_queue(enq_queue),
        .enq_cell(enq_cell),
        .enq_sop(enq_sop),
        .enq_eop(enq_eop),
        .enq_class(enq_class),
        .enq_credit(enq_credit),
        .deq_valid(deq_valid),
        .deq_queue(deq_queue),
        .deq_credit(deq_credit),
        .free_valid(free_valid),
        .free_cell(free_cell),
        .free_credit(free_credit),
        .ptr_valid(ptr_valid),
        .ptr_cell(ptr_cell),
        .ptr_sop(ptr_sop),
        .ptr_eop(ptr_eop),
        .ptr_queue(ptr_queue),
        .ptr_empty(ptr_empty),
        .ptr_error(ptr_error),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hwdata(hwdata),
        .hready(hready),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .scan_enable(scan_enable),
        .test_mode(test_mode),
        .mbist_mode(mbist_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .slice_scan_in(slice_scan_in),
        .slice_scan_out(slice_scan_out)
    );

    // Bench state
    qm_top_model top;
    qm_lane lanes[LANES];
    string test_name = "";
    string case_folder = "tests/cases";
    int watchdog_limit = WATCHDOG_CYCLES;
    int seed = 1;
    int cycle = 0;
    bit core_in_reset = 0;
    bit core_pulse_seen = 0;
    int quiet_left = 0;
    int reset_edges = 0;
    int core_release_cycle = 0;
    bit first_reset_done = 0;
    int bist_noise = 0;
    bit ahb_busy = 0;
    bit ahb_aborted = 0;
    bit verbose = 0;
    int fabric_edges = 0;
    int ahb_quiet_after = 0;
    int ahb_start = 0;
    int ahb_end = 0;
    realtime ahb_done_time = -1.0;
    int ahb_tickets = 0;
    int ahb_serving = 0;
    qm_random random;

    // Clocks
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever begin
            #(core_period / 2.0) core_clk = ~core_clk;
        end
    end

    initial begin
        #(0.37);
        forever begin
            #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
        end
    end

    // Run the lane agents on the core clock
    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (qm_log::stop) begin
            $display("cycle %0d: stopping after %0d errors", cycle, qm_log::errors);
            finish_bench();
        end

        // Reset the links while core_rst_n is low, and ignore the lane wires for 8 cycles after it rises,
        // since traffic from before the reset can still arrive in that time
        if (!core_rst_n || core_pulse_seen) begin
            if (!core_in_reset) begin
                top.core_reset(cycle);
                reset_edges = 0;
            end
            core_in_reset = 1;
            core_pulse_seen = 0;
            quiet_left = RESET_QUIET;
            foreach (lanes[lane]) lanes[lane].link_reset();
            enq_valid <= '0;
            deq_valid <= '0;
            free_credit <= '0;
            reset_edges++;
            check_reset_reach();
        end else if (quiet_left > 0) begin
            quiet_left--;
            reset_edges++;
            check_reset_reach();
        end else begin
            if (core_in_reset) first_reset_done = 1;
            core_in_reset = 0;
            if (mbist_mode) begin
                if (|enq_credit || |deq_credit || |free_valid || |ptr_valid) bist_noise++;
            end else begin
                sample_and_drive();
            end
            if (first_reset_done && $isunknown({enq_credit, deq_credit, free_valid, ptr_valid, hreadyout})) begin
                qm_log::error(cycle, "a valid, credit or ready output is unknown after reset");
            end
        end
    end

    // Check that the lanes fall quiet once the reset has reached the stations
    function void check_reset_reach();
        if (reset_edges > RESET_REACH && |{enq_credit, deq_credit, free_valid, ptr_valid}) begin
            qm_log::error(cycle, $sformatf("lane wires active %0d edges after core_rst_n fell: enq_credit %02h deq_credit %02h free_valid %02h ptr_valid %02h",
                                           reset_edges, enq_credit, deq_credit, free_valid, ptr_valid));
        end
    endfunction

    // Catch a reset pulse that falls between two edges
    always @(negedge core_rst_n) core_pulse_seen = 1;

    always @(posedge core_rst_n) core_release_cycle = cycle;

    // Check that no lane grants a credit before its table clear can have ended. A slice clears
    // both tables after every core reset, one word per cycle, and grants nothing until then.
    function automatic void check_first_credit(int lane);
        int delay = cycle - core_release_cycle;
        if (lanes[lane].enq_grants > 0 || lanes[lane].deq_grants > 0) return;
        if (!enq_credit[lane] && !deq_credit[lane]) return;
        if (delay < TABLE_CLEAR_CYCLES) begin
            qm_log::error(cycle, $sformatf("lane %0d: first credit %0d cycles after core_rst_n rose, before a %0d-cycle table clear can end",
                                           lane, delay, TABLE_CLEAR_CYCLES));
        end
        if (lane == 0) $display("cycle %0d: first credit of lane 0 %0d cycles after core_rst_n rose", cycle, delay);
    endfunction

    task automatic sample_and_drive();
        logic [7:0] next_enq_valid;
        logic [55:0] next_enq_queue;
        logic [79:0] next_enq_cell;
        logic [7:0] next_enq_sop;
        logic [7:0] next_enq_eop;
        logic [23:0] next_enq_class;
        logic [7:0] next_deq_valid;
        logic [55:0] next_deq_queue;
        logic [7:0] next_free_credit;
        next_enq_queue = '0;
        next_enq_cell = '0;
        next_enq_sop = '0;
        next_enq_eop = '0;
        next_enq_class = '0;
        next_deq_queue = '0;

        // Sample every lane before any decision
        foreach (lanes[lane]) begin
            check_first_credit(lane);
            lanes[lane].observe(cycle, enq_credit[lane], deq_credit[lane], free_valid[lane], int'(free_cell[lane*10 +: 10]),
                                ptr_valid[lane], int'(ptr_cell[lane*10 +: 10]), ptr_sop[lane], ptr_eop[lane],
                                int'(ptr_queue[lane*7 +: 7]), ptr_empty[lane], ptr_error[lane]);
        end

        // Decide and drive
        foreach (lanes[lane]) begin
            lanes[lane].decide(cycle);
            next_enq_valid[lane] = lanes[lane].out_enq_valid;
            next_deq_valid[lane] = lanes[lane].out_deq_valid;
            next_free_credit[lane] = lanes[lane].out_free_credit;
            if (lanes[lane].out_enq_valid) begin
                next_enq_queue[lane*7 +: 7] = 7'(lanes[lane].out_enq_queue);
                next_enq_cell[lane*10 +: 10] = 10'(lanes[lane].out_enq_cell);
                next_enq_sop[lane] = lanes[lane].out_enq_sop;
                next_enq_eop[lane] = lanes[lane].out_enq_eop;
                next_enq_class[lane*3 +: 3] = 3'(lanes[lane].out_enq_class);
            end
            if (lanes[lane].out_deq_valid) begin
                next_deq_queue[lane*7 +: 7] = 7'(lanes[lane].out_deq_queue);
            end
        end
        enq_valid <= next_enq_valid;
        enq_queue <= next_enq_queue;
        enq_cell <= next_enq_cell;
        enq_sop <= next_enq_sop;
        enq_eop <= next_enq_eop;
        enq_class <= next_enq_class;
        deq_valid <= next_deq_valid;
        deq_queue <= next_deq_queue;
        free_credit <= next_free_credit;
    endtask

    // Check the idle bus from the edge after a transfer completes
    always @(posedge fabric_clk) begin
        fabric_edges = fabric_edges + 1;
        if (fabric_rst_n && !ahb_busy && fabric_edges > ahb_quiet_after && first_reset_done && (!hreadyout || hresp)) begin
            qm_log::error(cycle, $sformatf("AHB idle with hreadyout %0d hresp %0d", hreadyout, hresp));
        end
    end

    // Stop a run past the length it set itself
    initial begin
        forever begin
            repeat (64) @(posedge core_clk);
            if (cycle >= watchdog_limit) begin
                qm_log::error(cycle, $sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
                finish_bench();
            end
        end
    end

    task automatic finish_bench();
        int total_enq = 0;
        int total_deq = 0;
        int total_other[3] = '{0, 0, 0};
        foreach (lanes[lane]) begin
            total_enq += lanes[lane].enq_sent;
            total_deq += lanes[lane].delivered;
            total_other[0] += lanes[lane].empties;
            total_other[1] += lanes[lane].error_codes;
            total_other[2] += lanes[lane].retries;
        end
        $display("SUMMARY %s: %0d cycles, %0d enqueues, %0d cells delivered, %0d empty, %0d error and %0d retry responses, %0d errors",
                 test_name, cycle, total_enq, total_deq, total_other[0], total_other[1], total_other[2], qm_log::errors);
        if (qm_log::errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors in %s", qm_log::errors, test_name);
        $finish;
    endtask

    // Waits

    task automatic wait_cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_ready(string what);
        int waited = 0;
        forever begin
            bit all = 1;
            foreach (lanes[lane]) if (!lanes[lane].ready()) all = 0;
            if (all) break;
            waited++;
            if (waited > READY_TIMEOUT) begin
                foreach (lanes[lane]) begin
                    if (!lanes[lane].ready()) begin
                        qm_log::error(cycle, $sformatf("lane %0d: %s: %0d enq and %0d deq credits granted after %0d cycles",
                                                       lane, what, lanes[lane].enq_grants, lanes[lane].deq_grants, waited));
                    end
                end
                break;
            end
            wait_cycles(1);
        end
    endtask

    task automatic wait_ops();
        int waited = 0;
        forever begin
            bit idle = 1;
            foreach (lanes[lane]) if (lanes[lane].ops.size() > 0) idle = 0;
            if (idle) break;
            waited++;
            if (waited > 2000) begin
                qm_log::error(cycle, "directed operations stalled for 2000 cycles");
                foreach (lanes[lane]) lanes[lane].ops.delete();
                break;
            end
            wait_cycles(1);
        end
    endtask

    task automatic wait_responses();
        int waited = 0;
        forever begin
            bit idle = 1;
            foreach (lanes[lane]) if (lanes[lane].model.requests.size() > 0) idle = 0;
            if (idle) break;
            waited++;
            if (waited > 64) break;
            wait_cycles(1);
        end
    endtask

    // Resets

    task automatic core_reset_pulse(int length);
        @(negedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 0;
        repeat (length) @(negedge core_clk);
        #(core_period / 8.0);
        core_rst_n = 1;
    endtask

    // Drive HRESETn with the same skew as the bus
    task automatic fabric_reset_pulse(int length);
        @(posedge fabric_clk);
        fabric_rst_n <= #0.05 0;
        repeat (length) @(posedge fabric_clk);
        fabric_rst_n <= #0.05 1;
    endtask

    task automatic wait_power_up();
        wait_ready("power-up reset");
        $display("cycle %0d: every lane has its credits", cycle);
    endtask

    task automatic restart(string what);
        core_reset_pulse(8);
        wait_ready(what);
    endtask

    // AHB-Lite master

    task automatic ahb(input bit write, input int address, input int data, input int size, input bit at_edge,
                       output int read_data, output bit error);
        int waits = 0;
        bit first_error = 0;

        // Take the bus, since tests may run accesses from two threads
        ahb_acquire();
        ahb_aborted = 0;

        // Issue back to back on the edge that completed the previous transfer
        if (!at_edge && $realtime != ahb_done_time) @(posedge fabric_clk);
        ahb_start = cycle;
        // Drive the bus 50 ps after the edge. Verilator resumes this task on the
        // same edge as the slave samples, and a change in that step can reach
        // the slave's address decode before its registers take it.
        hsel <= #0.05 1;
        haddr <= #0.05 address[11:0];
        htrans <= #0.05 2'b10;
        hwrite <= #0.05 write;
        hsize <= #0.05 size[2:0];
        @(posedge fabric_clk);
        hsel <= #0.05 0;
        haddr <= #0.05 '0;
        htrans <= #0.05 2'b00;
        hwrite <= #0.05 0;
        hsize <= #0.05 '0;
        hwdata <= #0.05 write ? data : 32'h0;
        forever begin
            @(posedge fabric_clk);
            if (!fabric_rst_n) begin
                ahb_aborted = 1;
                break;
            end
            if (hreadyout) break;
            if (hresp) first_error = 1;
            waits++;
            if (waits > 400) begin
                qm_log::error(cycle, $sformatf("AHB transfer to %03h did not complete in 400 cycles", address));
                break;
            end
        end
        read_data = hrdata;
        error = hresp;
        ahb_end = cycle;
        if (!ahb_aborted && error && !first_error) begin
            qm_log::error(cycle, $sformatf("AHB ERROR response to %03h without its first cycle", address));
        end
        if (verbose) begin
            $display("cycle %0d: AHB %s %03h size %0d data %08h: %s%s", cycle, write ? "write" : "read", address, size,
                     write ? data : read_data, error ? "ERROR" : "OKAY", ahb_aborted ? ", cut by fabric reset" : "");
        end
        hwdata <= #0.05 '0;
        ahb_quiet_after = fabric_edges + 1;
        ahb_done_time = $realtime;
        ahb_release();
    endtask

    // Grant the bus in the order of asking, so that a thread issuing back to back cannot starve another
    task automatic ahb_acquire();
        int ticket = ahb_tickets;
        ahb_tickets++;
        while (ahb_busy || ahb_serving != ticket) @(posedge fabric_clk);
        ahb_busy = 1;
    endtask

    function void ahb_release();
        ahb_serving++;
        ahb_busy = 0;
    endfunction

    // Drive an IDLE or BUSY transfer with hsel high, which must get a zero-wait OKAY and change nothing
    task automatic ahb_idle(int address, bit busy);
        ahb_acquire();
        @(posedge fabric_clk);
        hsel <= #0.05 1;
        haddr <= #0.05 address[11:0];
        htrans <= #0.05 busy ? 2'b01 : 2'b00;
        hwrite <= #0.05 1;
        hsize <= #0.05 3'd2;
        @(posedge fabric_clk);
        hsel <= #0.05 0;
        haddr <= #0.05 '0;
        htrans <= #0.05 2'b00;
        hwrite <= #0.05 0;
        hsize <= #0.05 '0;
        hwdata <= #0.05 32'h0000_0123;
        repeat (3) begin
            @(posedge fabric_clk);
            if (!hreadyout || hresp) begin
                qm_log::error(cycle, $sformatf("%s transfer to %03h got hreadyout %0d hresp %0d", busy ? "BUSY" : "IDLE", address, hreadyout, hresp));
            end
        end
        hwdata <= #0.05 '0;
        ahb_quiet_after = fabric_edges + 1;
        ahb_release();
    endtask

    // Record a completed write in the model
    function void apply_write(int address, int data, int when);
        if (address == ADDRESS_CONTROL) top.write_control(when, data);
        else if (address == ADDRESS_PARITY_INJECT) top.write_inject(when, data & 'hff);
        else if (address == ADDRESS_PARITY_STATUS) top.write_parity_clear(when, data & 'hff);
        else if (address >= ADDRESS_CLASS_LIMIT && address < ADDRESS_CLASS_LIMIT + 4 * CLASSES) begin
            top.write_limit(when, (address - ADDRESS_CLASS_LIMIT) / 4, data & 'hffff);
        end
    endfunction

    task automatic reg_write(int address, int data, output bit error);
        int unused;
        ahb(1, address, data, 2, 0, unused, error);
        if (!error && !ahb_aborted) apply_write(address, data, ahb_end);
    endtask

    task automatic reg_read(int address, output int value, output bit error);
        ahb(0, address, 0, 2, 0, value, error);
    endtask

    task automatic write_ok(int address, int data);
        bit error;
        reg_write(address, data, error);
        if (error) qm_log::error(cycle, $sformatf("AHB write of %08h to %03h got ERROR", data, address));
    endtask

    task automatic read_ok(int address, output int value);
        bit error;
        reg_read(address, value, error);
        if (error) qm_log::error(cycle, $sformatf("AHB read of %03h got ERROR", address));
    endtask

    task automatic expect_read(int address, int expected, string name);
        int value;
        read_ok(address, value);
        if (value != expected) qm_log::error(cycle, $sformatf("%s reads %08h, expected %08h", name, value, expected));
    endtask

    task automatic expect_error(bit write, int address, int size, string what);
        int value;
        bit error;
        ahb(write, address, 32'h0000_0005, size, 0, value, error);
        if (!error) qm_log::error(cycle, $sformatf("%s at %03h got OKAY, expected ERROR", what, address));
    endtask

    task automatic write_limit(int class_index, int ticks);
        write_ok(ADDRESS_CLASS_LIMIT + 4 * class_index, ticks);
    endtask

    task automatic check_limits();
        for (int class_index = 0; class_index < CLASSES; class_index++) begin
            int value;
            read_ok(ADDRESS_CLASS_LIMIT + 4 * class_index, value);
            top.check_limit(ahb_start, class_index, value);
        end
    endtask

    task automatic check_drop_counts(int first_lane, int lane_count);
        for (int lane = first_lane; lane < first_lane + lane_count; lane++) begin
            for (int class_index = 0; class_index < CLASSES; class_index++) begin
                int value;
                read_ok(ADDRESS_DROP_COUNT + 4 * (CLASSES * lane + class_index), value);
                top.check_drop_count(lane, class_index, ahb_start, ahb_end, value);
            end
        end
    endtask

    task automatic check_class_drop_counts(int class_index);
        foreach (lanes[lane]) begin
            int value;
            read_ok(ADDRESS_DROP_COUNT + 4 * (CLASSES * lane + class_index), value);
            top.check_drop_count(lane, class_index, ahb_start, ahb_end, value);
        end
    endtask

    task automatic check_parity_status();
        int value;
        read_ok(ADDRESS_PARITY_STATUS, value);
        top.check_parity_status(ahb_start, value);
    endtask

    task automatic wait_core_ready();
        int value = 0;
        int polls = 0;
        bit error;
        while (!value[0] && polls < 200) begin
            reg_read(ADDRESS_STATUS, value, error);
            if (error) qm_log::error(cycle, "STATUS read got ERROR");
            polls++;
        end
        if (!value[0]) qm_log::error(cycle, "STATUS.core_ready never rose");
    endtask

    // Wait for STATUS to show a core reset and then the core ready again. The reset holds core_ready
    // low for at least 18 cycles, which the fabric-side polls cannot miss.
    task automatic wait_core_restart();
        int value = 1;
        int polls = 0;
        bit error;
        while (value[0] && polls < 20) begin
            reg_read(ADDRESS_STATUS, value, error);
            polls++;
        end
        wait_core_ready();
    endtask

    // Traffic helpers

    // Finish open packets, then dequeue every queue that can be drained
    task automatic drain(string what, int timeout);
        int waited = 0;
        foreach (lanes[lane]) begin
            lanes[lane].flow_finish = 1;
            lanes[lane].probe_on = 0;
        end
        while (waited < timeout) begin
            bit open = 0;
            foreach (lanes[lane]) if (lanes[lane].enq_on && lanes[lane].open_packets()) open = 1;
            if (!open) break;
            wait_cycles(1);
            waited++;
        end
        close_directed_packets();
        foreach (lanes[lane]) begin
            lanes[lane].enq_on = 0;
            lanes[lane].deq_on = 1;
            lanes[lane].deq_percent = 100;
            lanes[lane].deq_visible_only = 0;
            for (int queue = 0; queue < QUEUES; queue++) lanes[lane].hold[queue] = 0;
        end
        while (waited < timeout) begin
            bit busy = 0;
            foreach (lanes[lane]) begin
                if (lanes[lane].model.drainable_total() > 0 || lanes[lane].model.requests.size() > 0) busy = 1;
            end
            if (!busy) break;
            wait_cycles(1);
            waited++;
        end
        foreach (lanes[lane]) begin
            if (lanes[lane].model.drainable_total() > 0) begin
                qm_log::error(cycle, $sformatf("lane %0d: %s: %0d cells still queued after %0d cycles of drain",
                                               lane, what, lanes[lane].model.drainable_total(), timeout));
            end
            lanes[lane].deq_on = 0;
        end
    endtask

    // Close packets left open by directed operations
    task automatic close_directed_packets();
        foreach (lanes[lane]) begin
            for (int queue = 0; queue < QUEUES; queue++) begin
                qm_packet packet = lanes[lane].model.queues[queue].open_packet;
                if (packet != null && !(lanes[lane].enq_on && lanes[lane].flow_left[queue] > 0)) begin
                    push_enq(lane, queue, 0, 1, packet.class_main);
                    lanes[lane].flow_left[queue] = 0;
                end
            end
        end
        wait_ops();
    endtask

    // Count the cells that ingress should hold but does not
    function automatic int cells_missing();
        int count = 0;
        foreach (lanes[lane]) begin
            foreach (lanes[lane].model.state[pointer]) begin
                count += lanes[lane].model.state[pointer] inside {CELL_FREE, CELL_DELIVERED, CELL_DROPPED};
            end
        end
        return count;
    endfunction

    // With ingress holding every pointer, wait for every cell to come back and check them all. Keep
    // watching free_ for 16 cycles after the last cell, so that a pointer sent twice is still seen,
    // and stop after 48 quiet cycles if a cell never comes back.
    task automatic check_cells(string what);
        int waited = 0;
        foreach (lanes[lane]) lanes[lane].set_hoard(1);
        forever begin
            int quiet = NEVER;
            foreach (lanes[lane]) if (cycle - lanes[lane].last_free_cycle < quiet) quiet = cycle - lanes[lane].last_free_cycle;
            if (quiet >= 16 && cells_missing() == 0) break;
            if (quiet >= 48 && waited >= 48) break;
            waited++;
            if (waited > 2000) break;
            wait_cycles(1);
        end
        $display("cycle %0d: %s: checking every cell of every slice", cycle, what);
        foreach (lanes[lane]) lanes[lane].model.check_accounting(cycle);
    endtask

    // Like check_cells, but wait only for the cells that have left the slice since its reset. The
    // rest of the stream after a reset is the same in every run, and runs that check every cell
    // cover it.
    task automatic check_sent_cells(string what);
        int waited = 0;
        foreach (lanes[lane]) lanes[lane].set_hoard(1);
        forever begin
            int away = 0;
            foreach (lanes[lane]) away += lanes[lane].model.cells_away();
            if (away == 0 || waited > 2000) break;
            waited++;
            wait_cycles(1);
        end
        $display("cycle %0d: %s: checking every cell sent since the last reset", cycle, what);
        foreach (lanes[lane]) lanes[lane].model.check_accounting(cycle, 1);
    endtask

    function void push_enq(int lane, int queue, bit sop, bit eop, int class_index, int pick_mask = 0, int pick_value = 0);
        op_t op;
        op.kind = OP_ENQ;
        op.queue = queue;
        op.sop = sop;
        op.eop = eop;
        op.class_index = class_index;
        op.pick_mask = pick_mask;
        op.pick_value = pick_value;
        lanes[lane].ops.push_back(op);
    endfunction

    function void push_deq(int lane, int queue);
        op_t op;
        op.kind = OP_DEQ;
        op.queue = queue;
        op.sop = 0;
        op.eop = 0;
        op.class_index = 0;
        op.pick_mask = 0;
        op.pick_value = 0;
        lanes[lane].ops.push_back(op);
    endfunction

    function void push_enqdeq(int lane, int queue, bit sop, bit eop, int class_index, int pick_mask = 0, int pick_value = 0);
        op_t op;
        op.kind = OP_ENQDEQ;
        op.queue = queue;
        op.sop = sop;
        op.eop = eop;
        op.class_index = class_index;
        op.pick_mask = pick_mask;
        op.pick_value = pick_value;
        lanes[lane].ops.push_back(op);
    endfunction

    function void push_pause(int lane, int cycles);
        op_t op;
        op.kind = OP_PAUSE;
        op.queue = 0;
        op.sop = 0;
        op.eop = 0;
        op.class_index = 0;
        op.pick_mask = 0;
        op.pick_value = 0;
        repeat (cycles) lanes[lane].ops.push_back(op);
    endfunction

    function void push_packet(int lane, int queue, int size, int class_index);
        for (int index = 0; index < size; index++) begin
            push_enq(lane, queue, index == 0, index == size - 1, class_index);
        end
    endfunction

    function void start_window();
        foreach (lanes[lane]) begin
            lanes[lane].measuring = 1;
            lanes[lane].window_cycles = 0;
            lanes[lane].window_enq = 0;
            lanes[lane].window_delivered = 0;
            lanes[lane].window_stalls = 0;
            lanes[lane].window_credit_stalls = 0;
        end
    endfunction

    function void stop_window();
        foreach (lanes[lane]) lanes[lane].measuring = 0;
    endfunction

    function int lowest_enq_rate();
        int lowest = NEVER;
        foreach (lanes[lane]) if (lanes[lane].enq_per_kcycle() < lowest) lowest = lanes[lane].enq_per_kcycle();
        return lowest;
    endfunction

    function int lowest_deq_rate();
        int lowest = NEVER;
        foreach (lanes[lane]) if (lanes[lane].deq_per_kcycle() < lowest) lowest = lanes[lane].deq_per_kcycle();
        return lowest;
    endfunction

    function int latency_max();
        int highest = 0;
        foreach (lanes[lane]) if (lanes[lane].latency_max > highest) highest = lanes[lane].latency_max;
        return highest;
    endfunction

    function void report_rates(string what);
        foreach (lanes[lane]) begin
            $display("cycle %0d: %s lane %0d: %0d enqueues and %0d cells per 1000 cycles over %0d cycles, %0d credit stalls",
                     cycle, what, lane, lanes[lane].enq_per_kcycle(), lanes[lane].deq_per_kcycle(),
                     lanes[lane].window_cycles, lanes[lane].window_stalls);
        end
    endfunction

    `include "qm_tests.svh"

    // Run the selected test
    initial begin
        top = new();
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        void'($value$plusargs("case_folder=%s", case_folder));
        random = new(seed);
        foreach (lanes[lane]) lanes[lane] = new(lane, top.slices[lane], seed);
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        $display("cycle 0: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

        // Release the power-up resets
        repeat (4) @(posedge fabric_clk);
        fabric_rst_n <= #0.05 1;
        repeat (6) @(negedge core_clk);
        #(core_period / 8.0);
        core_rst_n = 1;

        // Each test waits for the credits itself, so that it can write registers during the table clear
        case (test_name)
            "workload": test_workload();
            "shallow": test_shallow();
            "banks": test_banks();
            "sweep": test_sweep();
            "aging": test_aging();
            "resets": test_resets();
            "bist": test_bist();
            "parity": test_parity();
            "longpacket": test_longpacket();
            "ordering": test_ordering();
            "cases": test_cases();
            "random": test_random();
            default: begin
                wait_power_up();
                qm_log::error(cycle, $sformatf("unknown test %s", test_name));
            end
        endcase
        finish_bench();
    end

endmodule
