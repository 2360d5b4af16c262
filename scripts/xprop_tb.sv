// Four-state reset check

`timescale 1ns/1ps

module qm_xprop_tb;

    localparam real CORE_PERIOD = 1.176;
    localparam real FABRIC_PERIOD = 2.5;
    localparam int RESET_CYCLES = 40;
    localparam int CHECK_FROM = 20;
    localparam int RUN_CYCLES = 900;
    localparam int LANES = 8;

    logic core_clk = 0;
    logic fabric_clk = 0;
    logic core_rst_n = 0;
    logic fabric_rst_n = 0;

    // Data inputs stay unknown whenever their valid is low
    logic [7:0] enq_valid = '0;
    logic [55:0] enq_queue = 'x;
    logic [79:0] enq_cell = 'x;
    logic [7:0] enq_sop = 'x;
    logic [7:0] enq_eop = 'x;
    logic [23:0] enq_class = 'x;
    logic [7:0] enq_credit;
    logic [7:0] deq_valid = '0;
    logic [55:0] deq_queue = 'x;
    logic [7:0] deq_credit;
    logic [7:0] free_valid;
    logic [79:0] free_cell;
    logic [7:0] free_credit = '0;
    logic [7:0] ptr_valid;
    logic [79:0] ptr_cell;
    logic [7:0] ptr_sop;
    logic [7:0] ptr_eop;
    logic [55:0] ptr_queue;
    logic [7:0] ptr_empty;
    logic [7:0] ptr_error;
    logic hsel = 0;
    logic [11:0] haddr = 'x;
    logic [1:0] htrans = '0;
    logic hwrite = 'x;
    logic [2:0] hsize = 'x;
    logic [31:0] hwdata = 'x;
    logic hready;
    logic [31:0] hrdata;
    logic hreadyout;
    logic hresp;
    logic scan_enable = 0;
    logic test_mode = 0;
    logic mbist_mode = 0;
    logic [3:0] scan_in = 'x;
    logic [3:0] scan_out;
    logic [63:0] slice_scan_in = 'x;
    logic [63:0] slice_scan_out;

    assign hready = hreadyout;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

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

    int cycle = 0;
    bit checking = 0;
    int unknown = 0;
    int responses = 0;
    int free_seen = 0;

    task automatic report_unknown(string name, logic [79:0] value);
        unknown++;
        if (unknown <= 20) $display("cycle %0d: %s is unknown (%h)", cycle, name, value);
    endtask

    // Check the top's control outputs, and data where its valid is high
    always @(negedge core_clk) begin
        cycle++;
        if (checking) begin
            if ($isunknown(enq_credit)) report_unknown("enq_credit", enq_credit);
            if ($isunknown(deq_credit)) report_unknown("deq_credit", deq_credit);
            if ($isunknown(free_valid)) report_unknown("free_valid", free_valid);
            if ($isunknown(ptr_valid)) report_unknown("ptr_valid", ptr_valid);
            for (int lane = 0; lane < LANES; lane++) begin
                if (free_valid[lane] === 1'b1 && $isunknown(free_cell[10 * lane +: 10])) report_unknown($sformatf("free_cell of lane %0d", lane), free_cell[10 * lane +: 10]);
                if (ptr_valid[lane] === 1'b1) begin
                    if ($isunknown({ptr_empty[lane], ptr_error[lane], ptr_sop[lane], ptr_eop[lane]})) report_unknown($sformatf("ptr_ code of lane %0d", lane), {ptr_empty[lane], ptr_error[lane], ptr_sop[lane], ptr_eop[lane]});
                    if ($isunknown({ptr_cell[10 * lane +: 10], ptr_queue[7 * lane +: 7]})) report_unknown($sformatf("ptr_cell or ptr_queue of lane %0d", lane), {ptr_cell[10 * lane +: 10], ptr_queue[7 * lane +: 7]});
                end
            end
        end
    end

    always @(negedge fabric_clk) begin
        if (checking) begin
            if ($isunknown(hreadyout)) report_unknown("hreadyout", hreadyout);
            if ($isunknown(hresp)) report_unknown("hresp", hresp);
        end
    end

    // Check the control outputs of every slice where it stands
    `define QM_SLICE_CHECK(INSTANCE) \
        always @(negedge core_clk) begin \
            if (checking) begin \
                if ($isunknown({dut.INSTANCE.drop_valid, dut.INSTANCE.error_parity, dut.INSTANCE.bist_done, dut.INSTANCE.bist_fail})) \
                    report_unknown(`"INSTANCE drop_valid, error_parity or bist_`", {dut.INSTANCE.drop_valid, dut.INSTANCE.error_parity, dut.INSTANCE.bist_done, dut.INSTANCE.bist_fail}); \
                if (dut.INSTANCE.drop_valid === 1'b1 && $isunknown(dut.INSTANCE.drop_class)) \
                    report_unknown(`"INSTANCE drop_class`", dut.INSTANCE.drop_class); \
            end \
        end
    `QM_SLICE_CHECK(u_slice_0)
    `QM_SLICE_CHECK(u_slice_1)
    `QM_SLICE_CHECK(u_slice_2)
    `QM_SLICE_CHECK(u_slice_3)
    `QM_SLICE_CHECK(u_slice_4)
    `QM_SLICE_CHECK(u_slice_5)
    `QM_SLICE_CHECK(u_slice_6)
    `QM_SLICE_CHECK(u_slice_7)

    // Count responses, and check the AHB read data at each completed read
    always @(posedge core_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (ptr_valid[lane] === 1'b1) begin
                responses++;
                $display("cycle %0d: lane %0d answers queue %0d with empty %b, error %b, cell %0d", cycle, lane,
                         ptr_queue[7 * lane +: 7], ptr_empty[lane], ptr_error[lane], ptr_cell[10 * lane +: 10]);
            end
            if (free_valid[lane] === 1'b1) free_seen++;
        end
    end

    task automatic ahb_read(logic [11:0] address);
        @(posedge fabric_clk);
        #0.2;
        hsel = 1;
        htrans = 2'b10;
        haddr = address;
        hwrite = 0;
        hsize = 3'd2;
        @(posedge fabric_clk);
        while (hreadyout !== 1'b1) @(posedge fabric_clk);
        #0.2;
        hsel = 0;
        htrans = 2'b00;
        haddr = 'x;
        hwrite = 'x;
        hsize = 'x;
        @(posedge fabric_clk);
        while (hreadyout !== 1'b1) @(posedge fabric_clk);
        if ($isunknown(hrdata) && hresp === 1'b0) report_unknown($sformatf("hrdata of a read at %03h", address), hrdata);
        $display("cycle %0d: read %03h gives %h, hresp %b", cycle, address, hrdata, hresp);
    endtask

    // Give one free credit, take the cell, enqueue it and dequeue it again
    task automatic lane_traffic(int lane);
        logic [9:0] pointer;
        wait (enq_credit[lane] === 1'b1);
        @(posedge core_clk);
        #0.3;
        free_credit[lane] = 1;
        @(posedge core_clk);
        #0.3;
        free_credit[lane] = 0;
        while (free_valid[lane] !== 1'b1) @(posedge core_clk);
        pointer = free_cell[10 * lane +: 10];
        repeat (4) @(posedge core_clk);
        #0.3;
        enq_valid[lane] = 1;
        enq_queue[7 * lane +: 7] = 7'(lane + 3);
        enq_cell[10 * lane +: 10] = pointer;
        enq_sop[lane] = 1;
        enq_eop[lane] = 1;
        enq_class[3 * lane +: 3] = 3'(lane);
        @(posedge core_clk);
        #0.3;
        enq_valid[lane] = 0;
        enq_queue[7 * lane +: 7] = 'x;
        enq_cell[10 * lane +: 10] = 'x;
        enq_sop[lane] = 1'bx;
        enq_eop[lane] = 1'bx;
        enq_class[3 * lane +: 3] = 'x;
        repeat (40) @(posedge core_clk);
        #0.3;
        deq_valid[lane] = 1;
        deq_queue[7 * lane +: 7] = 7'(lane + 3);
        @(posedge core_clk);
        #0.3;
        deq_valid[lane] = 0;
        deq_queue[7 * lane +: 7] = 'x;
    endtask

    bit released = 0;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_traffic
        initial begin
            wait (released);
            lane_traffic(lane);
        end
    end

    initial begin
        $display("bench: reset for %0d core cycles, checking from cycle %0d", RESET_CYCLES, CHECK_FROM);
        repeat (CHECK_FROM) @(posedge core_clk);
        checking = 1;
        repeat (RESET_CYCLES - CHECK_FROM) @(posedge core_clk);
        #0.3;
        core_rst_n = 1;
        @(posedge fabric_clk);
        #0.2;
        fabric_rst_n = 1;
        $display("cycle %0d: resets released", cycle);
        released = 1;
        ahb_read(12'h000);
        ahb_read(12'h004);
        while (cycle < RUN_CYCLES) @(posedge core_clk);
        $display("bench: %0d free pointers and %0d responses seen", free_seen, responses);
        if (responses < LANES) $display("XPROP FAIL only %0d of %0d dequeues were answered", responses, LANES);
        else if (unknown) $display("XPROP FAIL %0d unknown control values", unknown);
        else $display("XPROP PASS %0d cycles", cycle);
        $finish;
    end

endmodule
