// Per-queue state

module qm_queue_state #(
    parameter int DROP_WALKS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic [6:0]   deq_queue,
    output logic         deq_zero,
    output logic         deq_one,
    output logic         deq_locked,
    output logic         deq_broken,
    input  logic         deq_decrement,
    input  logic         deq_broken_set,
    input  logic [6:0]   deq_broken_queue,

    input  logic [6:0]   enq_queue,
    output logic         enq_zero,
    output logic         enq_one,
    output logic         enq_two,
    output logic         enq_broken,
    output logic         enq_discard,
    input  logic         enq_increment,
    input  logic         enq_class_write,
    input  logic [2:0]   enq_class,
    input  logic         enq_discard_clear,

    input  logic [DROP_WALKS-1:0][6:0] walk_queue,
    output logic [DROP_WALKS-1:0]      walk_one,
    input  logic [DROP_WALKS-1:0]      walk_holding,
    input  logic [DROP_WALKS-1:0]      walk_decrement,
    input  logic [6:0]   walk_port_queue,
    input  logic         walk_unlock,
    input  logic         walk_discard_set,
    input  logic         walk_broken_set,

    input  logic         lock_set,
    input  logic [6:0]   lock_queue,
    input  logic [6:0]   class_queue,
    output logic [2:0]   class_value,
    output logic [127:0] eligible
);

    logic [127:0][10:0] occupancy;
    logic [127:0][2:0]  queue_class;
    logic [127:0]       locked;
    logic [127:0]       broken;
    logic [127:0]       discard;
    logic [127:0]       zero;
    logic [127:0]       one;
    logic [127:0]       two;

    logic [127:0]       walk_near;
    logic [127:0]       walk_taken;

    // Decode the queues of the walks' link words and the cells they free
    always_comb begin
        walk_near = '0;
        walk_taken = '0;
        for (int index = 0; index < DROP_WALKS; index++) begin
            if (walk_holding[index]) begin
                walk_near[walk_queue[index]] = 1'b1;
            end
            if (walk_decrement[index]) begin
                walk_taken[walk_queue[index]] = 1'b1;
            end
        end
    end

    for (genvar queue = 0; queue < 128; queue++) begin : g_queue
        logic increment;
        logic decrement;
        logic count_enable;
        logic count_clock;
        logic class_clock;
        logic [2:0] class_entry;

        // Count cells, holding the count when an enqueue and a dequeue meet
        assign increment = enq_increment & (enq_queue == 7'(queue));
        assign decrement = (deq_decrement & (deq_queue == 7'(queue))) | walk_taken[queue];

        // Open the gate for every queue whose link word a walk holds. The walk's decision
        // settles late in the cycle, too late for the gate's enable, so it only selects
        // the next count.
        assign count_enable = increment | (deq_decrement & (deq_queue == 7'(queue))) | walk_near[queue];

        qm_clock_gate u_count_gate (
            .clk         (clk),
            .enable      (count_enable | ~rst_n),
            .test_enable (test_enable),
            .gated_clock (count_clock)
        );

        always_ff @(posedge count_clock) begin
            if (!rst_n) begin
                occupancy[queue] <= 11'd0;
            end else if (increment & ~decrement) begin
                occupancy[queue] <= occupancy[queue] + 11'd1;
            end else if (decrement & ~increment) begin
                occupancy[queue] <= occupancy[queue] - 11'd1;
            end
        end

        assign zero[queue] = occupancy[queue] == 11'd0;
        assign one[queue] = occupancy[queue] == 11'd1;
        assign two[queue] = occupancy[queue] == 11'd2;

        // Take the class from the enqueue that makes the queue occupied
        qm_clock_gate u_class_gate (
            .clk         (clk),
            .enable      ((enq_class_write & (enq_queue == 7'(queue))) | ~rst_n),
            .test_enable (test_enable),
            .gated_clock (class_clock)
        );

        always_ff @(posedge class_clock) begin
            if (!rst_n) begin
                class_entry <= 3'd0;
            end else begin
                class_entry <= enq_class;
            end
        end

        assign queue_class[queue] = class_entry;

        // Set and clear the flags
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                locked[queue] <= 1'b0;
                broken[queue] <= 1'b0;
                discard[queue] <= 1'b0;
            end else begin
                if (lock_set && lock_queue == 7'(queue)) begin
                    locked[queue] <= 1'b1;
                end else if (walk_unlock && walk_port_queue == 7'(queue)) begin
                    locked[queue] <= 1'b0;
                end
                if ((deq_broken_set && deq_broken_queue == 7'(queue))
                        || (walk_broken_set && walk_port_queue == 7'(queue))) begin
                    broken[queue] <= 1'b1;
                end
                if (walk_discard_set && walk_port_queue == 7'(queue)) begin
                    discard[queue] <= 1'b1;
                end else if (enq_discard_clear && enq_queue == 7'(queue)) begin
                    discard[queue] <= 1'b0;
                end
            end
        end
    end

    // Read the flags of each pipeline's queue
    assign deq_zero = zero[deq_queue];
    assign deq_one = one[deq_queue];
    assign deq_locked = locked[deq_queue];
    assign deq_broken = broken[deq_queue];

    assign enq_zero = zero[enq_queue];
    assign enq_one = one[enq_queue];
    assign enq_two = two[enq_queue];
    assign enq_broken = broken[enq_queue];
    assign enq_discard = discard[enq_queue];

    // Register the one-cell flag of each walk's queue for its next decision. Only an
    // append changes the count of a locked queue between the walk's own decisions, so
    // the flag after the edge is the flag before it without a matching increment. A
    // context reads the flag at least two edges after it took its queue.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_one <= '0;
        end else begin
            for (int index = 0; index < DROP_WALKS; index++) begin
                walk_one[index] <= one[walk_queue[index]]
                                 & ~(enq_increment & (enq_queue == walk_queue[index]));
            end
        end
    end

    assign class_value = queue_class[class_queue];

    assign eligible = ~zero & ~locked & ~broken;

endmodule
