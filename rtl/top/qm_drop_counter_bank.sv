// Drop counter bank of one slice

module qm_drop_counter_bank (
    input  logic        core_clk,
    input  logic        reset_n,

    input  logic        drop_valid,
    input  logic [2:0]  drop_class,

    input  logic [2:0]  read_class,
    output logic [31:0] read_count
);

    logic        event_valid;
    logic [2:0]  event_class;
    logic [31:0] count [8];
    logic [2:0]  read_select;

    // Register the drop event beside the slice
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= drop_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        event_class <= drop_class;
    end

    // Count with an incrementer per class
    for (genvar class_index = 0; class_index < 8; class_index++) begin : gen_class
        always_ff @(posedge core_clk) begin
            if (!reset_n) begin
                count[class_index] <= 32'd0;
            end else if (event_valid && event_class == 3'(class_index)) begin
                count[class_index] <= count[class_index] + 32'd1;
            end
        end
    end

    // Register the class of a read beside the bank
    // Every bank takes the same class, and synthesis would merge the eight
    // copies into one register that drives the whole north strip. The keep
    // attribute holds one copy per bank.
    (* keep *) always_ff @(posedge core_clk) begin
        read_select <= read_class;
    end

    // Take one counter for a read
    always_ff @(posedge core_clk) begin
        read_count <= count[read_select];
    end

endmodule
