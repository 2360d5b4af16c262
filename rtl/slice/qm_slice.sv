// Queue manager slice

module qm_slice #(
    parameter int DROP_WALKS = 4
) (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        enq_valid,
    input  logic [6:0]  enq_queue,
    input  logic [9:0]  enq_cell,
    input  logic        enq_sop,
    input  logic        enq_eop,
    input  logic [2:0]  enq_class,
    output logic        enq_credit,
    input  logic        deq_valid,
    input  logic [6:0]  deq_queue,
    output logic        deq_credit,
    output logic        free_valid,
    output logic [9:0]  free_cell,
    input  logic        free_credit,
    output logic        ptr_valid,
    output logic [9:0]  ptr_cell,
    output logic        ptr_sop,
    output logic        ptr_eop,
    output logic [6:0]  ptr_queue,
    output logic        ptr_empty,
    output logic        ptr_error,

    input  logic [15:0] timestamp,
    input  logic        cfg_valid,
    input  logic [3:0]  cfg_address,
    input  logic [15:0] cfg_data,
    output logic        drop_valid,
    output logic [2:0]  drop_class,
    output logic        error_parity,

    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        scan_enable,
    input  logic        test_mode,
    input  logic        mbist_mode,
    input  logic        bist_valid,
    input  logic        bist_write,
    input  logic [7:0]  bist_address,
    input  logic [1:0]  bist_pattern,
    input  logic        bist_clear,
    input  logic        bist_end,
    output logic [5:0]  bist_fail,
    output logic        bist_done
);

    logic             core_reset_q;
    logic             mbist_q;
    logic             reset_n;
    logic [15:0]      timestamp_q;
    logic             bist_valid_q;
    logic             bist_write_q;
    logic [7:0]       bist_address_q;
    logic [1:0]       bist_pattern_q;
    logic             bist_clear_q;
    logic             bist_end_q;
    logic             bist_end_delay;

    logic             clear_active;
    logic [6:0]       clear_address;
    logic             clear_end;
    logic             running;

    logic [7:0][14:0] class_limit;
    logic             sweep_enable;
    logic             inject_armed;
    logic             inject_used;

    logic             head_read_enable;
    logic [6:0]       head_read_address;
    logic [63:0]      head_read_word;
    logic             head_write_enable;
    logic [6:0]       head_write_address;
    logic [63:0]      head_write_word;
    logic             tail_read_enable;
    logic [6:0]       tail_read_address;
    logic [63:0]      tail_read_word;
    logic             tail_write_enable;
    logic [6:0]       tail_write_address;
    logic [63:0]      tail_write_word;
    logic             unused_inputs;

    logic [3:0]       bank_enable;
    logic [3:0]       bank_write;
    logic [3:0][7:0]  bank_address;
    logic [3:0][31:0] bank_write_data;
    logic [3:0][31:0] bank_read_data;

    logic [9:0]       overlay_cell;
    logic             overlay_sop;
    logic             overlay_eop;
    logic [15:0]      overlay_timestamp;
    logic [9:0]       overlay_next;
    logic             entry_head_valid;
    logic             entry_next_valid;

    logic [127:0]     eligible;
    logic [6:0]       class_queue;
    logic [2:0]       class_value;

    // Dequeue signals
    logic [6:0]       deq_state_queue;
    logic             deq_zero;
    logic             deq_one;
    logic             deq_locked;
    logic             deq_broken;
    logic             deq_decrement;
    logic             deq_broken_set;
    logic [6:0]       deq_broken_queue;
    logic             deq_table_read_valid;
    logic [6:0]       deq_table_read_queue;
    logic             deq_table_write_valid;
    logic [6:0]       deq_table_write_queue;
    logic [63:0]      deq_table_write_word;
    logic             deq_link_read_valid;
    logic [9:0]       deq_link_read_cell;
    logic [31:0]      deq_link_read_data;
    logic             deq_clear_valid;
    logic [6:0]       deq_clear_queue;
    logic             deq_clear_head;
    logic             deq_clear_next;
    logic             delivered_valid;
    logic             deq_request_valid;
    logic [6:0]       deq_request_queue;
    logic             deq_request_deliver;
    logic             deq_lookup_valid;
    logic [6:0]       deq_lookup_queue;
    logic             deq_link_valid;
    logic [6:0]       deq_link_queue;
    logic             deq_parity_error;

    // Enqueue signals
    logic [6:0]       enq_state_queue;
    logic             enq_zero;
    logic             enq_one;
    logic             enq_two;
    logic             enq_broken;
    logic             enq_discard;
    logic             enq_increment;
    logic             enq_class_write;
    logic [2:0]       enq_class_value;
    logic             enq_discard_clear;
    logic [3:0][3:0]  buffer_count;
    logic [1:0]       write_valid;
    logic [1:0][9:0]  write_cell;
    logic [1:0][31:0] write_data;
    logic             enq_post_valid;
    logic [6:0]       enq_post_queue;
    logic             enq_post_head;
    logic             enq_post_next_valid;
    logic [9:0]       enq_post_cell;
    logic             enq_post_sop;
    logic             enq_post_eop;
    logic [15:0]      enq_post_timestamp;
    logic             enq_free_valid;
    logic [9:0]       enq_free_cell;
    logic             tail_table_write_valid;
    logic [6:0]       tail_table_write_queue;
    logic [63:0]      tail_table_write_word;

    // Sweep signals
    logic             sweep_read_valid;
    logic [6:0]       sweep_read_queue;
    logic             drain_valid;
    logic [6:0]       drain_queue;
    logic [63:0]      drain_word;
    logic             sweep_clear_valid;
    logic [6:0]       sweep_clear_queue;
    logic             start_valid;
    logic [6:0]       start_queue;
    logic [9:0]       start_cell;
    logic [2:0]       start_class;

    // Walk signals
    logic             context_available;
    logic [DROP_WALKS-1:0]      walk_read_valid;
    logic [DROP_WALKS-1:0][9:0] walk_read_cell;
    logic [DROP_WALKS-1:0]      walk_read_grant;
    logic [3:0][31:0]           walk_read_data;
    logic [DROP_WALKS-1:0][6:0] walk_state_queue;
    logic [DROP_WALKS-1:0]      walk_one;
    logic [DROP_WALKS-1:0]      walk_holding;
    logic [DROP_WALKS-1:0]      walk_decrement;
    logic [6:0]       walk_port_queue;
    logic             walk_unlock;
    logic             walk_discard_set;
    logic             walk_broken_set;
    logic             enq_pending_valid;
    logic [6:0]       enq_pending_queue;
    logic [1:0]       walk_free_valid;
    logic [1:0][9:0]  walk_free_cell;
    logic             walk_post_valid;
    logic [6:0]       walk_post_queue;
    logic [9:0]       walk_post_cell;
    logic             walk_post_sop;
    logic             walk_post_eop;
    logic [15:0]      walk_post_timestamp;
    logic             walk_post_next_valid;
    logic [9:0]       walk_post_next;
    logic             walk_clear_valid;
    logic [6:0]       walk_clear_queue;
    logic             walk_drop_valid;
    logic [2:0]       walk_drop_class;
    logic             walk_parity_error;


    // Register the reset and the static mode
    always_ff @(posedge core_clk) begin
        core_reset_q <= core_rst_n;
        mbist_q <= mbist_mode;
    end

    // Hold the functional logic in reset during BIST
    assign reset_n = core_reset_q & ~mbist_q;

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            timestamp_q <= 16'd0;
        end else begin
            timestamp_q <= timestamp;
        end
    end

    // Register the BIST bus and report done once the last compare has landed
    always_ff @(posedge core_clk) begin
        if (!core_reset_q) begin
            bist_valid_q <= 1'b0;
            bist_write_q <= 1'b0;
            bist_address_q <= 8'd0;
            bist_pattern_q <= 2'd0;
            bist_clear_q <= 1'b0;
            bist_end_q <= 1'b0;
            bist_end_delay <= 1'b0;
            bist_done <= 1'b0;
        end else begin
            bist_valid_q <= bist_valid;
            bist_write_q <= bist_write;
            bist_address_q <= bist_address;
            bist_pattern_q <= bist_pattern;
            bist_clear_q <= bist_clear;
            bist_end_q <= bist_end;
            bist_end_delay <= bist_end_q;
            if (bist_clear_q) begin
                bist_done <= 1'b0;
            end else if (bist_end_delay) begin
                bist_done <= 1'b1;
            end
        end
    end

    // Leave the chains to the flow
    assign scan_out = 8'd0;

    // Mark the inputs and table bits that only the flow or no field uses
    assign unused_inputs = ^{scan_in, test_mode, head_read_word[63:38], tail_read_word[63:28]};

    qm_table_clear u_table_clear (
        .clk           (core_clk),
        .rst_n         (reset_n),
        .clear_active  (clear_active),
        .clear_address (clear_address),
        .clear_end     (clear_end),
        .running       (running)
    );

    qm_slice_config u_config (
        .clk              (core_clk),
        .rst_n            (reset_n),
        .cfg_valid        (cfg_valid),
        .cfg_address      (cfg_address),
        .cfg_data         (cfg_data),
        .class_limit      (class_limit),
        .sweep_enable     (sweep_enable),
        .inject_armed     (inject_armed),
        .inject_used      (inject_used),
        .drop_event       (walk_drop_valid),
        .drop_event_class (walk_drop_class),
        .parity_event     (deq_parity_error | walk_parity_error),
        .drop_valid       (drop_valid),
        .drop_class       (drop_class),
        .error_parity     (error_parity)
    );

    qm_queue_state #(
        .DROP_WALKS (DROP_WALKS)
    ) u_queue_state (
        .clk               (core_clk),
        .rst_n             (reset_n),
        .test_enable       (scan_enable),
        .deq_queue         (deq_state_queue),
        .deq_zero          (deq_zero),
        .deq_one           (deq_one),
        .deq_locked        (deq_locked),
        .deq_broken        (deq_broken),
        .deq_decrement     (deq_decrement),
        .deq_broken_set    (deq_broken_set),
        .deq_broken_queue  (deq_broken_queue),
        .enq_queue         (enq_state_queue),
        .enq_zero          (enq_zero),
        .enq_one           (enq_one),
        .enq_two           (enq_two),
        .enq_broken        (enq_broken),
        .enq_discard       (enq_discard),
        .enq_increment     (enq_increment),
        .enq_class_write   (enq_class_write),
        .enq_class         (enq_class_value),
        .enq_discard_clear (enq_discard_clear),
        .walk_queue        (walk_state_queue),
        .walk_one          (walk_one),
        .walk_holding      (walk_holding),
        .walk_decrement    (walk_decrement),
        .walk_port_queue   (walk_port_queue),
        .walk_unlock       (walk_unlock),
        .walk_discard_set  (walk_discard_set),
        .walk_broken_set   (walk_broken_set),
        .lock_set          (start_valid),
        .lock_queue        (start_queue),
        .class_queue       (class_queue),
        .class_value       (class_value),
        .eligible          (eligible)
    );

    qm_dequeue u_dequeue (
        .clk               (core_clk),
        .rst_n             (reset_n),
        .deq_valid         (deq_valid),
        .deq_queue         (deq_queue),
        .deq_credit        (deq_credit),
        .credit_grant      (clear_end),
        .state_queue       (deq_state_queue),
        .state_zero        (deq_zero),
        .state_one         (deq_one),
        .state_locked      (deq_locked),
        .state_broken      (deq_broken),
        .state_decrement   (deq_decrement),
        .broken_set        (deq_broken_set),
        .broken_queue      (deq_broken_queue),
        .table_read_valid  (deq_table_read_valid),
        .table_read_queue  (deq_table_read_queue),
        .head_cell         (overlay_cell),
        .head_sop          (overlay_sop),
        .head_eop          (overlay_eop),
        .head_next         (overlay_next),
        .entry_head_valid  (entry_head_valid),
        .entry_next_valid  (entry_next_valid),
        .table_write_valid (deq_table_write_valid),
        .table_write_queue (deq_table_write_queue),
        .table_write_word  (deq_table_write_word),
        .link_read_valid   (deq_link_read_valid),
        .link_read_cell    (deq_link_read_cell),
        .link_read_data    (deq_link_read_data),
        .post_valid        (enq_post_valid),
        .post_queue        (enq_post_queue),
        .post_head         (enq_post_head),
        .clear_valid       (deq_clear_valid),
        .clear_queue       (deq_clear_queue),
        .clear_head        (deq_clear_head),
        .clear_next        (deq_clear_next),
        .ptr_valid         (ptr_valid),
        .ptr_cell          (ptr_cell),
        .ptr_sop           (ptr_sop),
        .ptr_eop           (ptr_eop),
        .ptr_queue         (ptr_queue),
        .ptr_empty         (ptr_empty),
        .ptr_error         (ptr_error),
        .delivered_valid   (delivered_valid),
        .request_valid     (deq_request_valid),
        .request_queue     (deq_request_queue),
        .request_deliver   (deq_request_deliver),
        .lookup_valid      (deq_lookup_valid),
        .lookup_queue      (deq_lookup_queue),
        .link_valid        (deq_link_valid),
        .link_queue        (deq_link_queue),
        .parity_error      (deq_parity_error)
    );

    qm_enqueue u_enqueue (
        .clk                 (core_clk),
        .rst_n               (reset_n),
        .enq_valid           (enq_valid),
        .enq_queue           (enq_queue),
        .enq_cell            (enq_cell),
        .enq_sop             (enq_sop),
        .enq_eop             (enq_eop),
        .enq_class           (enq_class),
        .enq_credit          (enq_credit),
        .credit_grant        (clear_end),
        .timestamp           (timestamp_q),
        .table_read_valid    (tail_read_enable),
        .table_read_queue    (tail_read_address),
        .table_read_word     (tail_read_word[27:0]),
        .table_write_valid   (tail_table_write_valid),
        .table_write_queue   (tail_table_write_queue),
        .table_write_word    (tail_table_write_word),
        .state_queue         (enq_state_queue),
        .state_zero          (enq_zero),
        .state_one           (enq_one),
        .state_two           (enq_two),
        .state_broken        (enq_broken),
        .state_discard       (enq_discard),
        .state_increment     (enq_increment),
        .state_class_write   (enq_class_write),
        .state_class         (enq_class_value),
        .state_discard_clear (enq_discard_clear),
        .deq_deliver         (deq_request_deliver),
        .deq_queue           (deq_request_queue),
        .pending_valid       (enq_pending_valid),
        .pending_queue       (enq_pending_queue),
        .buffer_count        (buffer_count),
        .write_valid         (write_valid),
        .write_cell          (write_cell),
        .write_data          (write_data),
        .post_valid          (enq_post_valid),
        .post_queue          (enq_post_queue),
        .post_head           (enq_post_head),
        .post_next_valid     (enq_post_next_valid),
        .post_cell           (enq_post_cell),
        .post_sop            (enq_post_sop),
        .post_eop            (enq_post_eop),
        .post_timestamp      (enq_post_timestamp),
        .free_valid          (enq_free_valid),
        .free_cell           (enq_free_cell),
        .inject_armed        (inject_armed),
        .inject_used         (inject_used)
    );

    qm_head_update_store u_store (
        .clk                  (core_clk),
        .rst_n                (reset_n),
        .test_enable          (scan_enable),
        .enq_post_valid       (enq_post_valid),
        .enq_post_queue       (enq_post_queue),
        .enq_post_head        (enq_post_head),
        .enq_post_next_valid  (enq_post_next_valid),
        .enq_post_cell        (enq_post_cell),
        .enq_post_sop         (enq_post_sop),
        .enq_post_eop         (enq_post_eop),
        .enq_post_timestamp   (enq_post_timestamp),
        .walk_post_valid      (walk_post_valid),
        .walk_post_queue      (walk_post_queue),
        .walk_post_cell       (walk_post_cell),
        .walk_post_sop        (walk_post_sop),
        .walk_post_eop        (walk_post_eop),
        .walk_post_timestamp  (walk_post_timestamp),
        .walk_post_next_valid (walk_post_next_valid),
        .walk_post_next       (walk_post_next),
        .deq_clear_valid      (deq_clear_valid),
        .deq_clear_queue      (deq_clear_queue),
        .deq_clear_head       (deq_clear_head),
        .deq_clear_next       (deq_clear_next),
        .sweep_clear_valid    (sweep_clear_valid),
        .sweep_clear_queue    (sweep_clear_queue),
        .walk_clear_valid     (walk_clear_valid),
        .walk_clear_queue     (walk_clear_queue),
        .read_address         (head_read_address),
        .table_word           (head_read_word[37:0]),
        .head_cell            (overlay_cell),
        .head_sop             (overlay_sop),
        .head_eop             (overlay_eop),
        .head_timestamp       (overlay_timestamp),
        .head_next            (overlay_next),
        .entry_head_valid     (entry_head_valid),
        .entry_next_valid     (entry_next_valid)
    );

    qm_age_sweep u_sweep (
        .clk                (core_clk),
        .rst_n              (reset_n),
        .enable             (sweep_enable & running),
        .eligible           (eligible),
        .slot_busy          (deq_table_read_valid),
        .read_valid         (sweep_read_valid),
        .read_queue         (sweep_read_queue),
        .head_cell          (overlay_cell),
        .head_sop           (overlay_sop),
        .head_eop           (overlay_eop),
        .head_timestamp     (overlay_timestamp),
        .head_next          (overlay_next),
        .entry_head_valid   (entry_head_valid),
        .entry_next_valid   (entry_next_valid),
        .class_queue        (class_queue),
        .class_value        (class_value),
        .timestamp          (timestamp_q),
        .class_limit        (class_limit),
        .deq_request_valid  (deq_request_valid),
        .deq_request_queue  (deq_request_queue),
        .deq_lookup_valid   (deq_lookup_valid),
        .deq_lookup_queue   (deq_lookup_queue),
        .deq_link_valid     (deq_link_valid),
        .deq_link_queue     (deq_link_queue),
        .post_valid         (enq_post_valid),
        .post_queue         (enq_post_queue),
        .drain_valid        (drain_valid),
        .drain_queue        (drain_queue),
        .drain_word         (drain_word),
        .clear_valid        (sweep_clear_valid),
        .clear_queue        (sweep_clear_queue),
        .context_available  (context_available),
        .start_valid        (start_valid),
        .start_queue        (start_queue),
        .start_cell         (start_cell),
        .start_class        (start_class)
    );

    qm_drop_walk #(
        .DROP_WALKS (DROP_WALKS)
    ) u_drop_walk (
        .clk                 (core_clk),
        .rst_n               (reset_n),
        .enable              (sweep_enable & running),
        .timestamp           (timestamp_q),
        .class_limit         (class_limit),
        .start_valid         (start_valid),
        .start_queue         (start_queue),
        .start_cell          (start_cell),
        .start_class         (start_class),
        .context_available   (context_available),
        .read_valid          (walk_read_valid),
        .read_cell           (walk_read_cell),
        .read_grant          (walk_read_grant),
        .read_data           (walk_read_data),
        .state_queue         (walk_state_queue),
        .state_one           (walk_one),
        .state_holding       (walk_holding),
        .state_decrement     (walk_decrement),
        .state_port_queue    (walk_port_queue),
        .state_unlock        (walk_unlock),
        .state_discard_set   (walk_discard_set),
        .state_broken_set    (walk_broken_set),
        .enq_pending_valid   (enq_pending_valid),
        .enq_pending_queue   (enq_pending_queue),
        .free_valid          (walk_free_valid),
        .free_cell           (walk_free_cell),
        .post_valid          (walk_post_valid),
        .post_queue          (walk_post_queue),
        .post_head_cell      (walk_post_cell),
        .post_head_sop       (walk_post_sop),
        .post_head_eop       (walk_post_eop),
        .post_head_timestamp (walk_post_timestamp),
        .post_next_valid     (walk_post_next_valid),
        .post_next           (walk_post_next),
        .clear_valid         (walk_clear_valid),
        .clear_queue         (walk_clear_queue),
        .drop_valid          (walk_drop_valid),
        .drop_class          (walk_drop_class),
        .parity_error        (walk_parity_error)
    );

    qm_free_list u_free_list (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .free_credit     (free_credit),
        .free_valid      (free_valid),
        .free_cell       (free_cell),
        .delivered_valid (delivered_valid),
        .delivered_cell  (ptr_cell),
        .refused_valid   (enq_free_valid),
        .refused_cell    (enq_free_cell),
        .dropped_valid   (walk_free_valid),
        .dropped_cell    (walk_free_cell)
    );

    qm_link_arbiter #(
        .DROP_WALKS (DROP_WALKS)
    ) u_link_arbiter (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .test_enable     (scan_enable),
        .deq_read_valid  (deq_link_read_valid),
        .deq_read_cell   (deq_link_read_cell),
        .deq_read_data   (deq_link_read_data),
        .walk_read_valid (walk_read_valid),
        .walk_read_cell  (walk_read_cell),
        .walk_read_grant (walk_read_grant),
        .walk_read_data  (walk_read_data),
        .write_valid     (write_valid),
        .write_cell      (write_cell),
        .write_data      (write_data),
        .buffer_count    (buffer_count),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_address    (bank_address),
        .bank_write_data (bank_write_data),
        .bank_read_data  (bank_read_data)
    );

    // Select the head-table ports: dequeue first, then the sweep, and the clear after reset
    assign head_read_enable = deq_table_read_valid | sweep_read_valid;
    assign head_read_address = deq_table_read_valid ? deq_table_read_queue : sweep_read_queue;

    always_comb begin
        if (clear_active) begin
            head_write_enable = 1'b1;
            head_write_address = clear_address;
            head_write_word = 64'd0;
        end else if (deq_table_write_valid) begin
            head_write_enable = 1'b1;
            head_write_address = deq_table_write_queue;
            head_write_word = deq_table_write_word;
        end else begin
            head_write_enable = drain_valid;
            head_write_address = drain_queue;
            head_write_word = drain_word;
        end
    end

    assign tail_write_enable = clear_active | tail_table_write_valid;
    assign tail_write_address = clear_active ? clear_address : tail_table_write_queue;
    assign tail_write_word = clear_active ? 64'd0 : tail_table_write_word;

    qm_table_ram u_head_table (
        .clk           (core_clk),
        .mbist_mode    (mbist_q),
        .read_enable   (head_read_enable),
        .read_address  (head_read_address),
        .read_data     (head_read_word),
        .write_enable  (head_write_enable),
        .write_address (head_write_address),
        .write_data    (head_write_word),
        .bist_valid    (bist_valid_q),
        .bist_write    (bist_write_q),
        .bist_address  (bist_address_q),
        .bist_pattern  (bist_pattern_q),
        .bist_clear    (bist_clear_q),
        .bist_fail     (bist_fail[4])
    );

    qm_table_ram u_tail_table (
        .clk           (core_clk),
        .mbist_mode    (mbist_q),
        .read_enable   (tail_read_enable),
        .read_address  (tail_read_address),
        .read_data     (tail_read_word),
        .write_enable  (tail_write_enable),
        .write_address (tail_write_address),
        .write_data    (tail_write_word),
        .bist_valid    (bist_valid_q),
        .bist_write    (bist_write_q),
        .bist_address  (bist_address_q),
        .bist_pattern  (bist_pattern_q),
        .bist_clear    (bist_clear_q),
        .bist_fail     (bist_fail[5])
    );

    qm_link_ram u_link_bank_0 (
        .clk          (core_clk),
        .mbist_mode   (mbist_q),
        .enable       (bank_enable[0]),
        .write        (bank_write[0]),
        .address      (bank_address[0]),
        .write_data   (bank_write_data[0]),
        .read_data    (bank_read_data[0]),
        .bist_valid   (bist_valid_q),
        .bist_write   (bist_write_q),
        .bist_address (bist_address_q),
        .bist_pattern (bist_pattern_q),
        .bist_clear   (bist_clear_q),
        .bist_fail    (bist_fail[0])
    );

    qm_link_ram u_link_bank_1 (
        .clk          (core_clk),
        .mbist_mode   (mbist_q),
        .enable       (bank_enable[1]),
        .write        (bank_write[1]),
        .address      (bank_address[1]),
        .write_data   (bank_write_data[1]),
        .read_data    (bank_read_data[1]),
        .bist_valid   (bist_valid_q),
        .bist_write   (bist_write_q),
        .bist_address (bist_address_q),
        .bist_pattern (bist_pattern_q),
        .bist_clear   (bist_clear_q),
        .bist_fail    (bist_fail[1])
    );

    qm_link_ram u_link_bank_2 (
        .clk          (core_clk),
        .mbist_mode   (mbist_q),
        .enable       (bank_enable[2]),
        .write        (bank_write[2]),
        .address      (bank_address[2]),
        .write_data   (bank_write_data[2]),
        .read_data    (bank_read_data[2]),
        .bist_valid   (bist_valid_q),
        .bist_write   (bist_write_q),
        .bist_address (bist_address_q),
        .bist_pattern (bist_pattern_q),
        .bist_clear   (bist_clear_q),
        .bist_fail    (bist_fail[2])
    );

    qm_link_ram u_link_bank_3 (
        .clk          (core_clk),
        .mbist_mode   (mbist_q),
        .enable       (bank_enable[3]),
        .write        (bank_write[3]),
        .address      (bank_address[3]),
        .write_data   (bank_write_data[3]),
        .read_data    (bank_read_data[3]),
        .bist_valid   (bist_valid_q),
        .bist_write   (bist_write_q),
        .bist_address (bist_address_q),
        .bist_pattern (bist_pattern_q),
        .bist_clear   (bist_clear_q),
        .bist_fail    (bist_fail[3])
    );

endmodule
