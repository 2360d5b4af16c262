// Column pipeline stage

module qm_column_stage (
    input  logic        core_clk,

    input  logic        reset_n,
    output logic        slice_reset_n,

    input  logic [15:0] timestamp,
    input  logic [1:0]  cfg_valid,
    input  logic [3:0]  cfg_address,
    input  logic [15:0] cfg_data,
    output logic [15:0] slice_timestamp,
    output logic [1:0]  slice_cfg_valid,
    output logic [3:0]  slice_cfg_address,
    output logic [15:0] slice_cfg_data,
    input  logic [1:0]  slice_error_parity,
    output logic [1:0]  error_parity,

    input  logic        bist_valid,
    input  logic        bist_write,
    input  logic [7:0]  bist_address,
    input  logic [1:0]  bist_pattern,
    input  logic        bist_clear,
    input  logic        bist_end,
    output logic        slice_bist_valid,
    output logic        slice_bist_write,
    output logic [7:0]  slice_bist_address,
    output logic [1:0]  slice_bist_pattern,
    output logic        slice_bist_clear,
    output logic        slice_bist_end,
    input  logic [11:0] slice_bist_fail,
    input  logic [1:0]  slice_bist_done,
    output logic [11:0] bist_fail,
    output logic [1:0]  bist_done
);

    // The four stages copy the same sources, and synthesis would merge them
    // into one register that drives the whole die. The keep attribute holds
    // one copy per column. The registers have no reset, because the slices
    // stay in reset until every stage has copied the reset values.

    // Carry the reset to the column
    (* keep *) always_ff @(posedge core_clk) begin
        slice_reset_n <= reset_n;
    end

    // Register the north broadcasts and returns
    (* keep *) always_ff @(posedge core_clk) begin
        slice_timestamp <= timestamp;
        slice_cfg_valid <= cfg_valid;
        slice_cfg_address <= cfg_address;
        slice_cfg_data <= cfg_data;
        error_parity <= slice_error_parity;
    end

    // Register the south BIST bus and returns
    (* keep *) always_ff @(posedge core_clk) begin
        slice_bist_valid <= bist_valid;
        slice_bist_write <= bist_write;
        slice_bist_address <= bist_address;
        slice_bist_pattern <= bist_pattern;
        slice_bist_clear <= bist_clear;
        slice_bist_end <= bist_end;
        bist_fail <= slice_bist_fail;
        bist_done <= slice_bist_done;
    end

endmodule
