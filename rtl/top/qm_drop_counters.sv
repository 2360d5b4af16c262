// Drop counters

module qm_drop_counters (
    input  logic        core_clk,
    input  logic [7:0]  reset_n,

    input  logic [7:0]  drop_valid,
    input  logic [23:0] drop_class,

    input  logic [5:0]  read_index,
    output logic [31:0] read_count
);

    logic [31:0] bank_count [8];

    // Keep one bank per slice
    for (genvar slice = 0; slice < 8; slice++) begin : gen_bank
        qm_drop_counter_bank u_bank (
            .core_clk   (core_clk),
            .reset_n    (reset_n[slice]),
            .drop_valid (drop_valid[slice]),
            .drop_class (drop_class[3*slice +: 3]),
            .read_class (read_index[2:0]),
            .read_count (bank_count[slice])
        );
    end

    // Take one bank for a read
    always_ff @(posedge core_clk) begin
        read_count <= bank_count[read_index[5:3]];
    end

endmodule
