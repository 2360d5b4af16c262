// Enqueue pipeline

module qm_enqueue (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             enq_valid,
    input  logic [6:0]       enq_queue,
    input  logic [9:0]       enq_cell,
    input  logic             enq_sop,
    input  logic             enq_eop,
    input  logic [2:0]       enq_class,
    output logic             enq_credit,
    input  logic             credit_grant,

    input  logic [15:0]      timestamp,

    output logic             table_read_valid,
    output logic [6:0]       table_read_queue,
    input  logic [27:0]      table_read_word,
    output logic             table_write_valid,
    output logic [6:0]       table_write_queue,
    output logic [63:0]      table_write_word,

    output logic [6:0]       state_queue,
    input  logic             state_zero,
    input  logic             state_one,
    input  logic             state_two,
    input  logic             state_broken,
    input  logic             state_discard,
    output logic             state_increment,
    output logic             state_class_write,
    output logic [2:0]       state_class,
    output logic             state_discard_clear,

    input  logic             deq_deliver,
    input  logic [6:0]       deq_queue,
    output logic             pending_valid,
    output logic [6:0]       pending_queue,

    input  logic [3:0][3:0]  buffer_count,
    output logic [1:0]       write_valid,
    output logic [1:0][9:0]  write_cell,
    output logic [1:0][31:0] write_data,

    output logic             post_valid,
    output logic [6:0]       post_queue,
    output logic             post_head,
    output logic             post_next_valid,
    output logic [9:0]       post_cell,
    output logic             post_sop,
    output logic             post_eop,
    output logic [15:0]      post_timestamp,

    output logic             free_valid,
    output logic [9:0]       free_cell,

    input  logic             inject_armed,
    output logic             inject_used
);

    localparam int DEPTH = 8;
    localparam int BUFFER_DEPTH = 12;

    typedef struct packed {
        logic [6:0] queue_number;
        logic [9:0] cell_pointer;
        logic       sop;
        logic       eop;
        logic [2:0] class_id;
    } descriptor_t;

    typedef struct packed {
        logic       valid;
        logic [6:0] queue_number;
        logic [9:0] cell_pointer;
        logic       sop;
        logic       eop;
        logic [15:0] timestamp;
    } tail_t;

    logic                   input_valid;
    descriptor_t            input_descriptor;
    descriptor_t [DEPTH-1:0] fifo;
    logic [2:0]             fifo_read;
    logic [2:0]             fifo_write;
    logic [3:0]             fifo_count;
    logic                   fifo_empty;
    logic                   lookup_valid;
    descriptor_t            lookup;
    descriptor_t            next_descriptor;
    logic                   next_available;
    logic                   hold;
    logic                   take_fifo;
    logic                   take_input;
    logic                   push;
    logic                   room;
    logic [3:0][3:0]        pending;
    tail_t                  recent;
    tail_t                  older;
    logic [9:0]             tail_cell;
    logic                   tail_sop;
    logic                   tail_eop;
    logic [15:0]            tail_timestamp;
    logic                   same;
    logic                   refuse;
    logic                   link;
    logic                   becomes_first;
    logic                   becomes_second;
    logic                   rewrite;
    logic                   commit;
    logic                   own_valid;
    logic [9:0]             own_cell;
    logic [27:0]            own_fields;
    logic                   tail_valid;
    logic [9:0]             old_tail_cell;
    logic [27:0]            tail_fields;
    logic                   flip_parity;
    logic [3:0]             owed;

    // Register the descriptor
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_descriptor <= '0;
        end else begin
            input_valid <= enq_valid;
            input_descriptor <= '{enq_queue, enq_cell, enq_sop, enq_eop, enq_class};
        end
    end

    // Choose the descriptor that reads the tail table next
    assign fifo_empty = fifo_count == 4'd0;
    assign next_descriptor = fifo_empty ? input_descriptor : fifo[fifo_read];
    assign next_available = ~fifo_empty | input_valid;
    assign hold = lookup_valid & ~commit;
    assign take_fifo = ~hold & ~fifo_empty;
    assign take_input = ~hold & fifo_empty & input_valid;
    assign push = input_valid & ~take_input;

    // Read the tail again while the commit stalls, so the word is fresh when it moves up
    assign table_read_valid = hold | next_available;
    assign table_read_queue = hold ? lookup.queue_number : next_descriptor.queue_number;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_read <= 3'd0;
            fifo_write <= 3'd0;
            fifo_count <= 4'd0;
            lookup_valid <= 1'b0;
            lookup <= '0;
        end else begin
            if (push) begin
                fifo[fifo_write] <= input_descriptor;
                fifo_write <= fifo_write + 3'd1;
            end
            if (take_fifo) begin
                fifo_read <= fifo_read + 3'd1;
            end
            fifo_count <= fifo_count + 4'(push) - 4'(take_fifo);
            if (!hold) begin
                lookup_valid <= take_fifo | take_input;
                lookup <= next_descriptor;
            end
        end
    end

    // Count the writes of the previous commit that reach the buffers on the next edge
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            pending[bank] = 4'(write_valid[0] && write_cell[0][9:8] == 2'(bank))
                          + 4'(write_valid[1] && write_cell[1][9:8] == 2'(bank));
        end
    end

    // Allow the commit only if every buffer can take the two writes
    always_comb begin
        room = 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
            if (5'(buffer_count[bank]) + 5'(pending[bank]) + 5'd1 + 5'(lookup.cell_pointer[9:8] == 2'(bank))
                    > 5'(BUFFER_DEPTH)) begin
                room = 1'b0;
            end
        end
    end

    // Tell the walks which queue may commit next
    assign pending_valid = lookup_valid;
    assign pending_queue = lookup.queue_number;

    // Stall for buffer room only when the cell is linked
    assign commit = lookup_valid & (room | refuse);

    // Take the tail from the newest linked commit of the queue, else from the table
    always_comb begin
        if (recent.valid && recent.queue_number == lookup.queue_number) begin
            tail_cell = recent.cell_pointer;
            tail_sop = recent.sop;
            tail_eop = recent.eop;
            tail_timestamp = recent.timestamp;
        end else if (older.valid && older.queue_number == lookup.queue_number) begin
            tail_cell = older.cell_pointer;
            tail_sop = older.sop;
            tail_eop = older.eop;
            tail_timestamp = older.timestamp;
        end else begin
            tail_cell = table_read_word[9:0];
            tail_sop = table_read_word[10];
            tail_eop = table_read_word[11];
            tail_timestamp = table_read_word[27:12];
        end
    end

    // Decide the case from the queue state of the commit cycle
    assign state_queue = lookup.queue_number;
    assign same = deq_deliver & (deq_queue == lookup.queue_number);
    assign refuse = state_broken | state_discard;
    assign link = ~refuse;
    assign becomes_first = link & (state_zero | (state_one & same));
    assign becomes_second = link & ((state_one & ~same) | (state_two & same));
    assign rewrite = link & ~state_zero & ~(state_one & same);

    assign state_increment = commit & link;
    assign state_class_write = commit & becomes_first;
    assign state_class = lookup.class_id;
    assign state_discard_clear = commit & ~state_broken & state_discard & lookup.eop;
    assign inject_used = commit & link & inject_armed;

    // Keep the last two linked tails for the bypass
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            recent <= '0;
            older <= '0;
        end else if (commit && link) begin
            older <= recent;
            recent <= '{1'b1, lookup.queue_number, lookup.cell_pointer, lookup.sop, lookup.eop, timestamp};
        end
    end

    // Register the writes, the post and the free for the next edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            own_valid <= 1'b0;
            own_cell <= 10'd0;
            own_fields <= 28'd0;
            tail_valid <= 1'b0;
            old_tail_cell <= 10'd0;
            tail_fields <= 28'd0;
            flip_parity <= 1'b0;
            post_valid <= 1'b0;
            post_queue <= 7'd0;
            post_head <= 1'b0;
            post_next_valid <= 1'b0;
            post_cell <= 10'd0;
            post_sop <= 1'b0;
            post_eop <= 1'b0;
            post_timestamp <= 16'd0;
            free_valid <= 1'b0;
            free_cell <= 10'd0;
            table_write_valid <= 1'b0;
            table_write_queue <= 7'd0;
        end else begin
            own_valid <= commit & link;
            own_cell <= lookup.cell_pointer;
            own_fields <= {timestamp, lookup.eop, lookup.sop, lookup.cell_pointer};
            tail_valid <= commit & rewrite;
            old_tail_cell <= tail_cell;
            tail_fields <= {tail_timestamp, tail_eop, tail_sop, lookup.cell_pointer};
            flip_parity <= inject_armed;
            post_valid <= commit & (becomes_first | becomes_second);
            post_queue <= lookup.queue_number;
            post_head <= becomes_first;
            post_next_valid <= becomes_second;
            post_cell <= lookup.cell_pointer;
            post_sop <= lookup.sop;
            post_eop <= lookup.eop;
            post_timestamp <= timestamp;
            free_valid <= commit & refuse;
            free_cell <= lookup.cell_pointer;
            table_write_valid <= commit & link;
            table_write_queue <= lookup.queue_number;
        end
    end

    // Form the link words with their parity
    assign write_valid = {tail_valid, own_valid};
    assign write_cell = {old_tail_cell, own_cell};
    assign write_data[0] = {^own_fields[27:24], ^own_fields[23:16], ^own_fields[15:8],
                            (^own_fields[7:0]) ^ flip_parity, own_fields};
    assign write_data[1] = {^tail_fields[27:24], ^tail_fields[23:16], ^tail_fields[15:8],
                            (^tail_fields[7:0]) ^ flip_parity, tail_fields};

    assign table_write_word = {36'd0, own_fields[27:10], own_cell};

    // Return a credit as each descriptor leaves the pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed <= 4'd0;
            enq_credit <= 1'b0;
        end else begin
            owed <= owed + (credit_grant ? 4'd8 : 4'd0) - 4'(!commit && owed != 4'd0);
            enq_credit <= commit | (owed != 4'd0);
        end
    end

endmodule
