// Link bank with BIST collar

module qm_link_ram (
    input  logic        clk,
    input  logic        mbist_mode,

    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,

    input  logic        bist_valid,
    input  logic        bist_write,
    input  logic [7:0]  bist_address,
    input  logic [1:0]  bist_pattern,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic        even_bit;
    logic        odd_bit;
    logic        macro_enable;
    logic        macro_write;
    logic [7:0]  macro_address;
    logic [31:0] macro_write_data;
    logic [31:0] macro_read_data;
    logic        compare_pending;
    logic        expected_even;
    logic        expected_odd;
    logic        mismatch;

    // Form the background bits
    assign even_bit = bist_pattern[0] ^ (bist_pattern[1] & bist_address[0]);
    assign odd_bit = bist_pattern[0] ^ (bist_pattern[1] & ~bist_address[0]);

    // Select the macro's driver
    assign macro_enable = mbist_mode ? bist_valid : enable;
    assign macro_write = mbist_mode ? bist_write : write;
    assign macro_address = mbist_mode ? bist_address : address;
    assign macro_write_data = mbist_mode ? {16{odd_bit, even_bit}} : write_data;

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (macro_read_data)
    );

    assign read_data = macro_read_data;

    // Hold the expected word until the data returns
    always_ff @(posedge clk) begin
        compare_pending <= mbist_mode & bist_valid & ~bist_write;
        expected_even <= even_bit;
        expected_odd <= odd_bit;
    end

    // Compare and keep the flag
    assign mismatch = |(macro_read_data ^ {16{expected_odd, expected_even}});

    always_ff @(posedge clk) begin
        if (!mbist_mode || bist_clear) begin
            bist_fail <= 1'b0;
        end else if (compare_pending && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
