// Lane boundary registers

module qm_lane_station (
    input  logic       core_clk,
    input  logic       west_reset_n,
    input  logic       east_reset_n,

    input  logic       lane_enq_valid,
    input  logic [6:0] lane_enq_queue,
    input  logic [9:0] lane_enq_cell,
    input  logic       lane_enq_sop,
    input  logic       lane_enq_eop,
    input  logic [2:0] lane_enq_class,
    output logic       lane_enq_credit,
    input  logic       lane_deq_valid,
    input  logic [6:0] lane_deq_queue,
    output logic       lane_deq_credit,
    output logic       lane_free_valid,
    output logic [9:0] lane_free_cell,
    input  logic       lane_free_credit,
    output logic       lane_ptr_valid,
    output logic [9:0] lane_ptr_cell,
    output logic       lane_ptr_sop,
    output logic       lane_ptr_eop,
    output logic [6:0] lane_ptr_queue,
    output logic       lane_ptr_empty,
    output logic       lane_ptr_error,

    output logic       slice_enq_valid,
    output logic [6:0] slice_enq_queue,
    output logic [9:0] slice_enq_cell,
    output logic       slice_enq_sop,
    output logic       slice_enq_eop,
    output logic [2:0] slice_enq_class,
    input  logic       slice_enq_credit,
    output logic       slice_deq_valid,
    output logic [6:0] slice_deq_queue,
    input  logic       slice_deq_credit,
    input  logic       slice_free_valid,
    input  logic [9:0] slice_free_cell,
    output logic       slice_free_credit,
    input  logic       slice_ptr_valid,
    input  logic [9:0] slice_ptr_cell,
    input  logic       slice_ptr_sop,
    input  logic       slice_ptr_eop,
    input  logic [6:0] slice_ptr_queue,
    input  logic       slice_ptr_empty,
    input  logic       slice_ptr_error
);

    // West transfers into the slice
    always_ff @(posedge core_clk) begin
        if (!west_reset_n) begin
            slice_enq_valid <= 1'b0;
            slice_deq_valid <= 1'b0;
            slice_free_credit <= 1'b0;
        end else begin
            slice_enq_valid <= lane_enq_valid;
            slice_deq_valid <= lane_deq_valid;
            slice_free_credit <= lane_free_credit;
        end
    end

    always_ff @(posedge core_clk) begin
        slice_enq_queue <= lane_enq_queue;
        slice_enq_cell <= lane_enq_cell;
        slice_enq_sop <= lane_enq_sop;
        slice_enq_eop <= lane_enq_eop;
        slice_enq_class <= lane_enq_class;
        slice_deq_queue <= lane_deq_queue;
    end

    // West returns to ingress and the scheduler
    always_ff @(posedge core_clk) begin
        if (!west_reset_n) begin
            lane_enq_credit <= 1'b0;
            lane_deq_credit <= 1'b0;
            lane_free_valid <= 1'b0;
            lane_free_cell <= 10'd0;
        end else begin
            lane_enq_credit <= slice_enq_credit;
            lane_deq_credit <= slice_deq_credit;
            lane_free_valid <= slice_free_valid;
            lane_free_cell <= slice_free_cell;
        end
    end

    // East responses toward buffer read
    always_ff @(posedge core_clk) begin
        if (!east_reset_n) begin
            lane_ptr_valid <= 1'b0;
            lane_ptr_cell <= 10'd0;
            lane_ptr_sop <= 1'b0;
            lane_ptr_eop <= 1'b0;
            lane_ptr_queue <= 7'd0;
            lane_ptr_empty <= 1'b0;
            lane_ptr_error <= 1'b0;
        end else begin
            lane_ptr_valid <= slice_ptr_valid;
            lane_ptr_cell <= slice_ptr_cell;
            lane_ptr_sop <= slice_ptr_sop;
            lane_ptr_eop <= slice_ptr_eop;
            lane_ptr_queue <= slice_ptr_queue;
            lane_ptr_empty <= slice_ptr_empty;
            lane_ptr_error <= slice_ptr_error;
        end
    end

endmodule
