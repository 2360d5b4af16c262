// Table macro with BIST collar

module qm_table_ram (
    input  logic        clk,
    input  logic        mbist_mode,

    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,

    input  logic        bist_valid,
    input  logic        bist_write,
    input  logic [7:0]  bist_address,
    input  logic [1:0]  bist_pattern,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic        bist_access;
    logic        even_bit;
    logic        odd_bit;
    logic        macro_read_enable;
    logic [6:0]  macro_read_address;
    logic [63:0] macro_read_data;
    logic        macro_write_enable;
    logic [6:0]  macro_write_address;
    logic [63:0] macro_write_data;
    logic        compare_pending;
    logic        expected_even;
    logic        expected_odd;
    logic        mismatch;

    // Drop operations above the 128 words
    assign bist_access = bist_valid & ~bist_address[7];

    // Form the background bits
    assign even_bit = bist_pattern[0] ^ (bist_pattern[1] & bist_address[0]);
    assign odd_bit = bist_pattern[0] ^ (bist_pattern[1] & ~bist_address[0]);

    // Select the macro's driver
    assign macro_read_enable = mbist_mode ? (bist_access & ~bist_write) : read_enable;
    assign macro_read_address = mbist_mode ? bist_address[6:0] : read_address;
    assign macro_write_enable = mbist_mode ? (bist_access & bist_write) : write_enable;
    assign macro_write_address = mbist_mode ? bist_address[6:0] : write_address;
    assign macro_write_data = mbist_mode ? {32{odd_bit, even_bit}} : write_data;

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (macro_read_enable),
        .raddr_in  (macro_read_address),
        .rdata_out (macro_read_data),
        .wclk      (clk),
        .wen_in    (macro_write_enable),
        .waddr_in  (macro_write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  ({64{1'b1}})
    );

    assign read_data = macro_read_data;

    // Hold the expected word until the data returns
    always_ff @(posedge clk) begin
        compare_pending <= mbist_mode & bist_access & ~bist_write;
        expected_even <= even_bit;
        expected_odd <= odd_bit;
    end

    // Compare and keep the flag
    assign mismatch = |(macro_read_data ^ {32{expected_odd, expected_even}});

    always_ff @(posedge clk) begin
        if (!mbist_mode || bist_clear) begin
            bist_fail <= 1'b0;
        end else if (compare_pending && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
