// Drop counters

module qm_drop_counters (
    input  logic        core_clk,
    input  logic        core_reset_n,

    input  logic [7:0]  drop_valid,
    input  logic [23:0] drop_class,

    input  logic [5:0]  read_index,
    output logic [31:0] read_count
);

    logic [31:0] count [64];
    logic [7:0]  event_valid;
    logic [2:0]  event_class [8];

    // Register the slice reports
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            event_valid <= 8'd0;
        end else begin
            event_valid <= drop_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        for (int slice = 0; slice < 8; slice++) begin
            event_class[slice] <= drop_class[3*slice +: 3];
        end
    end

    // Count with one incrementer per slice
    for (genvar slice = 0; slice < 8; slice++) begin : gen_slice
        logic [31:0] selected;
        logic [31:0] incremented;

        assign selected = count[8*slice + int'(event_class[slice])];
        assign incremented = selected + 32'd1;

        for (genvar class_index = 0; class_index < 8; class_index++) begin : gen_class
            always_ff @(posedge core_clk) begin
                if (!core_reset_n) begin
                    count[8*slice + class_index] <= 32'd0;
                end else if (event_valid[slice] && event_class[slice] == 3'(class_index)) begin
                    count[8*slice + class_index] <= incremented;
                end
            end
        end
    end

    // Select one counter for a read
    assign read_count = count[read_index];

endmodule
