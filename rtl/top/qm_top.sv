// Queue manager top

module qm_top (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,

    input  logic [7:0]  enq_valid,
    input  logic [55:0] enq_queue,
    input  logic [79:0] enq_cell,
    input  logic [7:0]  enq_sop,
    input  logic [7:0]  enq_eop,
    input  logic [23:0] enq_class,
    output logic [7:0]  enq_credit,
    input  logic [7:0]  deq_valid,
    input  logic [55:0] deq_queue,
    output logic [7:0]  deq_credit,
    output logic [7:0]  free_valid,
    output logic [79:0] free_cell,
    input  logic [7:0]  free_credit,

    output logic [7:0]  ptr_valid,
    output logic [79:0] ptr_cell,
    output logic [7:0]  ptr_sop,
    output logic [7:0]  ptr_eop,
    output logic [55:0] ptr_queue,
    output logic [7:0]  ptr_empty,
    output logic [7:0]  ptr_error,

    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    input  logic        scan_enable,
    input  logic        test_mode,
    input  logic        mbist_mode,
    // The flow stitches the top chains.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out,
    input  logic [63:0] slice_scan_in,
    output logic [63:0] slice_scan_out
);

    logic        core_reset_n;
    logic        column_reset_n;
    logic        core_ready;

    logic        request;
    logic        request_write;
    logic [9:0]  request_address;
    logic [31:0] request_data;
    logic        response_valid;
    logic        response_error;
    logic [31:0] response_data;
    logic        core_ready_seen;
    logic        mbist_seen;

    logic [15:0] timestamp;
    logic [7:0]  cfg_valid;
    logic [3:0]  cfg_address;
    logic [15:0] cfg_data;
    logic [7:0]  drop_valid;
    logic [23:0] drop_class;
    logic [7:0]  error_parity;
    logic [5:0]  drop_index;
    logic [31:0] drop_count;

    logic        bist_start;
    logic        bist_busy;
    logic        bist_complete;
    logic        bist_any_fail;
    logic [47:0] bist_result;
    logic [15:0] bist_cycles;
    logic        bist_valid;
    logic        bist_write;
    logic [7:0]  bist_address;
    logic [1:0]  bist_pattern;
    logic        bist_clear;
    logic        bist_end;
    logic [47:0] bist_fail;
    logic [7:0]  bist_done;

    logic [3:0]        column_slice_reset_n;
    logic [7:0]        slice_reset_n;
    logic [3:0][15:0]  column_timestamp;
    logic [7:0]        slice_cfg_valid;
    logic [3:0][3:0]   column_cfg_address;
    logic [3:0][15:0]  column_cfg_data;
    logic [7:0]        slice_error_parity;
    logic [3:0]        column_bist_valid;
    logic [3:0]        column_bist_write;
    logic [3:0][7:0]   column_bist_address;
    logic [3:0][1:0]   column_bist_pattern;
    logic [3:0]        column_bist_clear;
    logic [3:0]        column_bist_end;
    logic [47:0]       slice_bist_fail;
    logic [7:0]        slice_bist_done;

    logic [7:0]  slice_enq_valid;
    logic [55:0] slice_enq_queue;
    logic [79:0] slice_enq_cell;
    logic [7:0]  slice_enq_sop;
    logic [7:0]  slice_enq_eop;
    logic [23:0] slice_enq_class;
    logic [7:0]  slice_enq_credit;
    logic [7:0]  slice_deq_valid;
    logic [55:0] slice_deq_queue;
    logic [7:0]  slice_deq_credit;
    logic [7:0]  slice_free_valid;
    logic [79:0] slice_free_cell;
    logic [7:0]  slice_free_credit;
    logic [7:0]  slice_ptr_valid;
    logic [79:0] slice_ptr_cell;
    logic [7:0]  slice_ptr_sop;
    logic [7:0]  slice_ptr_eop;
    logic [55:0] slice_ptr_queue;
    logic [7:0]  slice_ptr_empty;
    logic [7:0]  slice_ptr_error;

    assign scan_out = 4'd0;

    // Sequence the core reset
    qm_core_reset u_core_reset (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .test_mode     (test_mode),
        .core_reset_n   (core_reset_n),
        .column_reset_n (column_reset_n),
        .core_ready     (core_ready)
    );

    // Register the broadcasts and returns above and below each column
    // Column c holds slices c and c + 4, the south and north rows.
    for (genvar column = 0; column < 4; column++) begin : gen_column
        qm_column_stage u_stage (
            .core_clk           (core_clk),
            .reset_n            (column_reset_n),
            .slice_reset_n      (column_slice_reset_n[column]),
            .timestamp          (timestamp),
            .cfg_valid          ({cfg_valid[column + 4], cfg_valid[column]}),
            .cfg_address        (cfg_address),
            .cfg_data           (cfg_data),
            .slice_timestamp    (column_timestamp[column]),
            .slice_cfg_valid    ({slice_cfg_valid[column + 4], slice_cfg_valid[column]}),
            .slice_cfg_address  (column_cfg_address[column]),
            .slice_cfg_data     (column_cfg_data[column]),
            .slice_error_parity ({slice_error_parity[column + 4], slice_error_parity[column]}),
            .error_parity       ({error_parity[column + 4], error_parity[column]}),
            .bist_valid         (bist_valid),
            .bist_write         (bist_write),
            .bist_address       (bist_address),
            .bist_pattern       (bist_pattern),
            .bist_clear         (bist_clear),
            .bist_end           (bist_end),
            .slice_bist_valid   (column_bist_valid[column]),
            .slice_bist_write   (column_bist_write[column]),
            .slice_bist_address (column_bist_address[column]),
            .slice_bist_pattern (column_bist_pattern[column]),
            .slice_bist_clear   (column_bist_clear[column]),
            .slice_bist_end     (column_bist_end[column]),
            .slice_bist_fail    ({slice_bist_fail[6*(column + 4) +: 6], slice_bist_fail[6*column +: 6]}),
            .slice_bist_done    ({slice_bist_done[column + 4], slice_bist_done[column]}),
            .bist_fail          ({bist_fail[6*(column + 4) +: 6], bist_fail[6*column +: 6]}),
            .bist_done          ({bist_done[column + 4], bist_done[column]})
        );
    end

    assign slice_reset_n = {column_slice_reset_n, column_slice_reset_n};

    // Decode and cross register accesses
    qm_ahb_slave u_ahb_slave (
        .fabric_clk      (fabric_clk),
        .fabric_rst_n    (fabric_rst_n),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .core_ready      (core_ready_seen),
        .mbist_seen      (mbist_seen),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_data   (response_data)
    );

    qm_registers u_registers (
        .fabric_clk      (fabric_clk),
        .fabric_rst_n    (fabric_rst_n),
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_data   (response_data),
        .core_ready_seen (core_ready_seen),
        .mbist_seen      (mbist_seen),
        .core_ready      (core_ready),
        .mbist_mode      (mbist_mode),
        .cfg_valid       (cfg_valid),
        .cfg_address     (cfg_address),
        .cfg_data        (cfg_data),
        .error_parity    (error_parity),
        .bist_start      (bist_start),
        .bist_busy       (bist_busy),
        .bist_done       (bist_complete),
        .bist_any_fail   (bist_any_fail),
        .bist_result     (bist_result),
        .bist_cycles     (bist_cycles),
        .drop_index      (drop_index),
        .drop_count      (drop_count)
    );

    // Count time and drops
    qm_timestamp u_timestamp (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .timestamp    (timestamp)
    );

    // Reset each bank with the slices of its column
    qm_drop_counters u_drop_counters (
        .core_clk     (core_clk),
        .reset_n      (slice_reset_n),
        .drop_valid   (drop_valid),
        .drop_class   (drop_class),
        .read_index   (drop_index),
        .read_count   (drop_count)
    );

    // Run the memory BIST
    qm_bist_sequencer u_bist_sequencer (
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .mbist_mode      (mbist_mode),
        .start           (bist_start),
        .bist_valid      (bist_valid),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_pattern    (bist_pattern),
        .bist_clear      (bist_clear),
        .bist_end        (bist_end),
        .slice_bist_fail (bist_fail),
        .slice_bist_done (bist_done),
        .busy            (bist_busy),
        .done            (bist_complete),
        .any_fail        (bist_any_fail),
        .result          (bist_result),
        .cycles          (bist_cycles)
    );

    // Register each lane at the edges
    // The west registers take their reset from the west column and the east
    // registers from the east column, so that no reset crosses the die.
    for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
        qm_lane_station u_station (
            .core_clk          (core_clk),
            .west_reset_n      (column_slice_reset_n[0]),
            .east_reset_n      (column_slice_reset_n[3]),
            .lane_enq_valid    (enq_valid[lane]),
            .lane_enq_queue    (enq_queue[7*lane +: 7]),
            .lane_enq_cell     (enq_cell[10*lane +: 10]),
            .lane_enq_sop      (enq_sop[lane]),
            .lane_enq_eop      (enq_eop[lane]),
            .lane_enq_class    (enq_class[3*lane +: 3]),
            .lane_enq_credit   (enq_credit[lane]),
            .lane_deq_valid    (deq_valid[lane]),
            .lane_deq_queue    (deq_queue[7*lane +: 7]),
            .lane_deq_credit   (deq_credit[lane]),
            .lane_free_valid   (free_valid[lane]),
            .lane_free_cell    (free_cell[10*lane +: 10]),
            .lane_free_credit  (free_credit[lane]),
            .lane_ptr_valid    (ptr_valid[lane]),
            .lane_ptr_cell     (ptr_cell[10*lane +: 10]),
            .lane_ptr_sop      (ptr_sop[lane]),
            .lane_ptr_eop      (ptr_eop[lane]),
            .lane_ptr_queue    (ptr_queue[7*lane +: 7]),
            .lane_ptr_empty    (ptr_empty[lane]),
            .lane_ptr_error    (ptr_error[lane]),
            .slice_enq_valid   (slice_enq_valid[lane]),
            .slice_enq_queue   (slice_enq_queue[7*lane +: 7]),
            .slice_enq_cell    (slice_enq_cell[10*lane +: 10]),
            .slice_enq_sop     (slice_enq_sop[lane]),
            .slice_enq_eop     (slice_enq_eop[lane]),
            .slice_enq_class   (slice_enq_class[3*lane +: 3]),
            .slice_enq_credit  (slice_enq_credit[lane]),
            .slice_deq_valid   (slice_deq_valid[lane]),
            .slice_deq_queue   (slice_deq_queue[7*lane +: 7]),
            .slice_deq_credit  (slice_deq_credit[lane]),
            .slice_free_valid  (slice_free_valid[lane]),
            .slice_free_cell   (slice_free_cell[10*lane +: 10]),
            .slice_free_credit (slice_free_credit[lane]),
            .slice_ptr_valid   (slice_ptr_valid[lane]),
            .slice_ptr_cell    (slice_ptr_cell[10*lane +: 10]),
            .slice_ptr_sop     (slice_ptr_sop[lane]),
            .slice_ptr_eop     (slice_ptr_eop[lane]),
            .slice_ptr_queue   (slice_ptr_queue[7*lane +: 7]),
            .slice_ptr_empty   (slice_ptr_empty[lane]),
            .slice_ptr_error   (slice_ptr_error[lane])
        );
    end

    // Instantiate the slices
    qm_slice u_slice_0 (
        .core_clk     (core_clk),
        .core_rst_n   (slice_reset_n[0]),

        .enq_valid    (slice_enq_valid[0]),
        .enq_queue    (slice_enq_queue[6:0]),
        .enq_cell     (slice_enq_cell[9:0]),
        .enq_sop      (slice_enq_sop[0]),
        .enq_eop      (slice_enq_eop[0]),
        .enq_class    (slice_enq_class[2:0]),
        .enq_credit   (slice_enq_credit[0]),
        .deq_valid    (slice_deq_valid[0]),
        .deq_queue    (slice_deq_queue[6:0]),
        .deq_credit   (slice_deq_credit[0]),
        .free_valid   (slice_free_valid[0]),
        .free_cell    (slice_free_cell[9:0]),
        .free_credit  (slice_free_credit[0]),
        .ptr_valid    (slice_ptr_valid[0]),
        .ptr_cell     (slice_ptr_cell[9:0]),
        .ptr_sop      (slice_ptr_sop[0]),
        .ptr_eop      (slice_ptr_eop[0]),
        .ptr_queue    (slice_ptr_queue[6:0]),
        .ptr_empty    (slice_ptr_empty[0]),
        .ptr_error    (slice_ptr_error[0]),

        .timestamp    (column_timestamp[0]),
        .cfg_valid    (slice_cfg_valid[0]),
        .cfg_address  (column_cfg_address[0]),
        .cfg_data     (column_cfg_data[0]),
        .drop_valid   (drop_valid[0]),
        .drop_class   (drop_class[2:0]),
        .error_parity (slice_error_parity[0]),

        .scan_in      (slice_scan_in[7:0]),
        .scan_out     (slice_scan_out[7:0]),
        .scan_enable  (scan_enable),
        .test_mode    (test_mode),
        .mbist_mode   (mbist_mode),
        .bist_valid   (column_bist_valid[0]),
        .bist_write   (column_bist_write[0]),
        .bist_address (column_bist_address[0]),
        .bist_pattern (column_bist_pattern[0]),
        .bist_clear   (column_bist_clear[0]),
        .bist_end     (column_bist_end[0]),
        .bist_fail    (slice_bist_fail[5:0]),
        .bist_done    (slice_bist_done[0])
    );

    qm_slice u_slice_1 (
        .core_clk     (core_clk),
        .core_rst_n   (slice_reset_n[1]),

        .enq_valid    (slice_enq_valid[1]),
        .enq_queue    (slice_enq_queue[13:7]),
        .enq_cell     (slice_enq_cell[19:10]),
        .enq_sop      (slice_enq_sop[1]),
        .enq_eop      (slice_enq_eop[1]),
        .enq_class    (slice_enq_class[5:3]),
        .enq_credit   (slice_enq_credit[1]),
        .deq_valid    (slice_deq_valid[1]),
        .deq_queue    (slice_deq_queue[13:7]),
        .deq_credit   (slice_deq_credit[1]),
        .free_valid   (slice_free_valid[1]),
        .free_cell    (slice_free_cell[19:10]),
        .free_credit  (slice_free_credit[1]),
        .ptr_valid    (slice_ptr_valid[1]),
        .ptr_cell     (slice_ptr_cell[19:10]),
        .ptr_sop      (slice_ptr_sop[1]),
        .ptr_eop      (slice_ptr_eop[1]),
        .ptr_queue    (slice_ptr_queue[13:7]),
        .ptr_empty    (slice_ptr_empty[1]),
        .ptr_error    (slice_ptr_error[1]),

        .timestamp    (column_timestamp[1]),
        .cfg_valid    (slice_cfg_valid[1]),
        .cfg_address  (column_cfg_address[1]),
        .cfg_data     (column_cfg_data[1]),
        .drop_valid   (drop_valid[1]),
        .drop_class   (drop_class[5:3]),
        .error_parity (slice_error_parity[1]),

        .scan_in      (slice_scan_in[15:8]),
        .scan_out     (slice_scan_out[15:8]),
        .scan_enable  (scan_enable),
        .test_mode    (test_mode),
        .mbist_mode   (mbist_mode),
        .bist_valid   (column_bist_valid[1]),
        .bist_write   (column_bist_write[1]),
        .bist_address (column_bist_address[1]),
        .bist_pattern (column_bist_pattern[1]),
        .bist_clear   (column_bist_clear[1]),
        .bist_end     (column_bist_end[1]),
        .bist_fail    (slice_bist_fail[11:6]),
        .bist_done    (slice_bist_done[1])
    );

    qm_slice u_slice_2 (
        .core_clk     (core_clk),
        .core_rst_n   (slice_reset_n[2]),

        .enq_valid    (slice_enq_valid[2]),
        .enq_queue    (slice_enq_queue[20:14]),
        .enq_cell     (slice_enq_cell[29:20]),
        .enq_sop      (slice_enq_sop[2]),
        .enq_eop      (slice_enq_eop[2]),
        .enq_class    (slice_enq_class[8:6]),
        .enq_credit   (slice_enq_credit[2]),
        .deq_valid    (slice_deq_valid[2]),
        .deq_queue    (slice_deq_queue[20:14]),
        .deq_credit   (slice_deq_credit[2]),
        .free_valid   (slice_free_valid[2]),
        .free_cell    (slice_free_cell[29:20]),
        .free_credit  (slice_free_credit[2]),
        .ptr_valid    (slice_ptr_valid[2]),
        .ptr_cell     (slice_ptr_cell[29:20]),
        .ptr_sop      (slice_ptr_sop[2]),
        .ptr_eop      (slice_ptr_eop[2]),
        .ptr_queue    (slice_ptr_queue[20:14]),
        .ptr_empty    (slice_ptr_empty[2]),
        .ptr_error    (slice_ptr_error[2]),

        .timestamp    (column_timestamp[2]),
        .cfg_valid    (slice_cfg_valid[2]),
        .cfg_address  (column_cfg_address[2]),
        .cfg_data     (column_cfg_data[2]),
        .drop_valid   (drop_valid[2]),
        .drop_class   (drop_class[8:6]),
        .error_parity (slice_error_parity[2]),

        .scan_in      (slice_scan_in[23:16]),
        .scan_out     (slice_scan_out[23:16]),
        .scan_enable  (scan_enable),
        .test_mode    (test_mode),
        .mbist_mode   (mbist_mode),
        .bist_valid   (column_bist_valid[2]),
        .bist_write   (column_bist_write[2]),
        .bist_address (column_bist_address[2]),
        .bist_pattern (column_bist_pattern[2]),
        .bist_clear   (column_bist_clear[2]),
        .bist_end     (column_bist_end[2]),
        .bist_fail    (slice_bist_fail[17:12]),
        .bist_done    (slice_bist_done[2])
    );

    qm_slice u_slice_3 (
        .core_clk     (core_clk),
        .core_rst_n   (slice_reset_n[3]),

        .enq_valid    (slice_enq_valid[3]),
        .enq_queue    (slice_enq_queue[27:21]),
        .enq_cell     (slice_enq_cell[39:30]),
        .enq_sop      (slice_enq_sop[3]),
        .enq_eop      (slice_enq_eop[3]),
        .enq_class    (slice_enq_class[11:9]),
        .enq_credit   (slice_enq_credit[3]),
        .deq_valid    (slice_deq_valid[3]),
        .deq_queue    (slice_deq_queue[27:21]),
        .deq_credit   (slice_deq_credit[3]),
        .free_valid   (slice_free_valid[3]),
        .free_cell    (slice_free_cell[39:30]),
        .free_credit  (slice_free_credit[3]),
        .ptr_valid    (slice_ptr_valid[3]),
        .ptr_cell     (slice_ptr_cell[39:30]),
        .ptr_sop      (slice_ptr_sop[3]),
        .ptr_eop      (slice_ptr_eop[3]),
        .ptr_queue    (slice_ptr_queue[27:21]),
        .ptr_empty    (slice_ptr_empty[3]),
        .ptr_error    (slice_ptr_error[3]),

        .timestamp    (column_timestamp[3]),
        .cfg_valid    (slice_cfg_valid[3]),
        .cfg_address  (column_cfg_address[3]),
        .cfg_data     (column_cfg_data[3]),
        .drop_valid   (drop_valid[3]),
        .drop_class   (drop_class[11:9]),
        .error_parity (slice_error_parity[3]),

        .scan_in      (slice_scan_in[31:24]),
        .scan_out     (slice_scan_out[31:24]),
        .scan_enable  (scan_enable),
        .test_mode    (test_mode),
        .mbist_mode   (mbist_mode),
        .bist_valid   (column_bist_valid[3]),
        .bist_write   (column_bist_write[3]),
        .bist_address (column_bist_address[3]),
        .bist_pattern (column_bist_pattern[3]),
        .bist_clear   (column_bist_clear[3]),
        .bist_end     (column_bist_end[3]),
        .bist_fail    (slice_bist_fail[23:18]),
        .bist_done    (slice_bist_done[3])
    );

    qm_slice u_slice_4 (
        .core_clk     (core_clk),
        .core_rst_n   (slice_reset_n[4]),

        .enq_valid    (slice_enq_valid[4]),
        .enq_queue    (slice_enq_queue[34:28]),
        .enq_cell     (slice_enq_cell[49:40]),
        .enq_sop      (slice_enq_sop[4]),
        .enq_eop      (slice_enq_eop[4]),
        .enq_class    (slice_enq_class[14:12]),
        .enq_credit   (slice_enq_credit[4]),
        .deq_valid    (slice_deq_valid[4]),
        .deq_queue    (slice_deq_queue[34:28]),
        .deq_credit   (slice_deq_credit[4]),
        .free_valid   (slice_free_valid[4]),
        .free_cell    (slice_free_cell[49:40]),
        .free_credit  (slice_free_credit[4]),
        .ptr_valid    (slice_ptr_valid[4]),
        .ptr_cell     (slice_ptr_cell[49:40]),
        .ptr_sop      (slice_ptr_sop[4]),
        .ptr_eop      (slice_ptr_eop[4]),
        .ptr_queue    (slice_ptr_queue[34:28]),
        .ptr_empty    (slice_ptr_empty[4]),
        .ptr_error    (slice_ptr_error[4]),

        .timestamp    (column_timestamp[0]),
        .cfg_valid    (slice_cfg_valid[4]),
        .cfg_address  (column_cfg_address[0]),
        .cfg_data     (column_cfg_data[0]),
        .drop_valid   (drop_valid[4]),
        .drop_class   (drop_class[14:12]),
        .error_parity (slice_error_parity[4]),

        .scan_in      (slice_scan_in[39:32]),
        .scan_out     (slice_scan_out[39:32]),
        .scan_enable  (scan_enable),
        .test_mode    (test_mode),
        .mbist_mode   (mbist_mode),
        .bist_valid   (column_bist_valid[0]),
        .bist_write   (column_bist_write[0]),
        .bist_address (column_bist_address[0]),
        .bist_pattern (column_bist_pattern[0]),
        .bist_clear   (column_bist_clear[0]),
        .bist_end     (column_bist_end[0]),
        .bist_fail    (slice_bist_fail[29:24]),
        .bist_done    (slice_bist_done[4])
    );

    qm_slice u_slice_5 (
        .core_clk     (core_clk),
        .core_rst_n   (slice_reset_n[5]),

        .enq_valid    (slice_enq_valid[5]),
        .enq_queue    (slice_enq_queue[41:35]),
        .enq_cell     (slice_enq_cell[59:50]),
        .enq_sop      (slice_enq_sop[5]),
        .enq_eop      (slice_enq_eop[5]),
        .enq_class    (slice_enq_class[17:15]),
        .enq_credit   (slice_enq_credit[5]),
        .deq_valid    (slice_deq_valid[5]),
        .deq_queue    (slice_deq_queue[41:35]),
        .deq_credit   (slice_deq_credit[5]),
        .free_valid   (slice_free_valid[5]),
        .free_cell    (slice_free_cell[59:50]),
        .free_credit  (slice_free_credit[5]),
        .ptr_valid    (slice_ptr_valid[5]),
        .ptr_cell     (slice_ptr_cell[59:50]),
        .ptr_sop      (slice_ptr_sop[5]),
        .ptr_eop      (slice_ptr_eop[5]),
        .ptr_queue    (slice_ptr_queue[41:35]),
        .ptr_empty    (slice_ptr_empty[5]),
        .ptr_error    (slice_ptr_error[5]),

        .timestamp    (column_timestamp[1]),
        .cfg_valid    (slice_cfg_valid[5]),
        .cfg_address  (column_cfg_address[1]),
        .cfg_data     (column_cfg_data[1]),
        .drop_valid   (drop_valid[5]),
        .drop_class   (drop_class[17:15]),
        .error_parity (slice_error_parity[5]),

        .scan_in      (slice_scan_in[47:40]),
        .scan_out     (slice_scan_out[47:40]),
        .scan_enable  (scan_enable),
        .test_mode    (test_mode),
        .mbist_mode   (mbist_mode),
        .bist_valid   (column_bist_valid[1]),
        .bist_write   (column_bist_write[1]),
        .bist_address (column_bist_address[1]),
        .bist_pattern (column_bist_pattern[1]),
        .bist_clear   (column_bist_clear[1]),
        .bist_end     (column_bist_end[1]),
        .bist_fail    (slice_bist_fail[35:30]),
        .bist_done    (slice_bist_done[5])
    );

    qm_slice u_slice_6 (
        .core_clk     (core_clk),
        .core_rst_n   (slice_reset_n[6]),

        .enq_valid    (slice_enq_valid[6]),
        .enq_queue    (slice_enq_queue[48:42]),
        .enq_cell     (slice_enq_cell[69:60]),
        .enq_sop      (slice_enq_sop[6]),
        .enq_eop      (slice_enq_eop[6]),
        .enq_class    (slice_enq_class[20:18]),
        .enq_credit   (slice_enq_credit[6]),
        .deq_valid    (slice_deq_valid[6]),
        .deq_queue    (slice_deq_queue[48:42]),
        .deq_credit   (slice_deq_credit[6]),
        .free_valid   (slice_free_valid[6]),
        .free_cell    (slice_free_cell[69:60]),
        .free_credit  (slice_free_credit[6]),
        .ptr_valid    (slice_ptr_valid[6]),
        .ptr_cell     (slice_ptr_cell[69:60]),
        .ptr_sop      (slice_ptr_sop[6]),
        .ptr_eop      (slice_ptr_eop[6]),
        .ptr_queue    (slice_ptr_queue[48:42]),
        .ptr_empty    (slice_ptr_empty[6]),
        .ptr_error    (slice_ptr_error[6]),

        .timestamp    (column_timestamp[2]),
        .cfg_valid    (slice_cfg_valid[6]),
        .cfg_address  (column_cfg_address[2]),
        .cfg_data     (column_cfg_data[2]),
        .drop_valid   (drop_valid[6]),
        .drop_class   (drop_class[20:18]),
        .error_parity (slice_error_parity[6]),

        .scan_in      (slice_scan_in[55:48]),
        .scan_out     (slice_scan_out[55:48]),
        .scan_enable  (scan_enable),
        .test_mode    (test_mode),
        .mbist_mode   (mbist_mode),
        .bist_valid   (column_bist_valid[2]),
        .bist_write   (column_bist_write[2]),
        .bist_address (column_bist_address[2]),
        .bist_pattern (column_bist_pattern[2]),
        .bist_clear   (column_bist_clear[2]),
        .bist_end     (column_bist_end[2]),
        .bist_fail    (slice_bist_fail[41:36]),
        .bist_done    (slice_bist_done[6])
    );

    qm_slice u_slice_7 (
        .core_clk     (core_clk),
        .core_rst_n   (slice_reset_n[7]),

        .enq_valid    (slice_enq_valid[7]),
        .enq_queue    (slice_enq_queue[55:49]),
        .enq_cell     (slice_enq_cell[79:70]),
        .enq_sop      (slice_enq_sop[7]),
        .enq_eop      (slice_enq_eop[7]),
        .enq_class    (slice_enq_class[23:21]),
        .enq_credit   (slice_enq_credit[7]),
        .deq_valid    (slice_deq_valid[7]),
        .deq_queue    (slice_deq_queue[55:49]),
        .deq_credit   (slice_deq_credit[7]),
        .free_valid   (slice_free_valid[7]),
        .free_cell    (slice_free_cell[79:70]),
        .free_credit  (slice_free_credit[7]),
        .ptr_valid    (slice_ptr_valid[7]),
        .ptr_cell     (slice_ptr_cell[79:70]),
        .ptr_sop      (slice_ptr_sop[7]),
        .ptr_eop      (slice_ptr_eop[7]),
        .ptr_queue    (slice_ptr_queue[55:49]),
        .ptr_empty    (slice_ptr_empty[7]),
        .ptr_error    (slice_ptr_error[7]),

        .timestamp    (column_timestamp[3]),
        .cfg_valid    (slice_cfg_valid[7]),
        .cfg_address  (column_cfg_address[3]),
        .cfg_data     (column_cfg_data[3]),
        .drop_valid   (drop_valid[7]),
        .drop_class   (drop_class[23:21]),
        .error_parity (slice_error_parity[7]),

        .scan_in      (slice_scan_in[63:56]),
        .scan_out     (slice_scan_out[63:56]),
        .scan_enable  (scan_enable),
        .test_mode    (test_mode),
        .mbist_mode   (mbist_mode),
        .bist_valid   (column_bist_valid[3]),
        .bist_write   (column_bist_write[3]),
        .bist_address (column_bist_address[3]),
        .bist_pattern (column_bist_pattern[3]),
        .bist_clear   (column_bist_clear[3]),
        .bist_end     (column_bist_end[3]),
        .bist_fail    (slice_bist_fail[47:42]),
        .bist_done    (slice_bist_done[7])
    );
endmodule
