// Slice configuration and events

module qm_slice_config (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            cfg_valid,
    input  logic [3:0]      cfg_address,
    input  logic [15:0]     cfg_data,

    output logic [7:0][14:0] class_limit,
    output logic            sweep_enable,
    output logic            inject_armed,
    input  logic            inject_used,

    input  logic            drop_event,
    input  logic [2:0]      drop_event_class,
    input  logic            parity_event,
    output logic            drop_valid,
    output logic [2:0]      drop_class,
    output logic            error_parity
);

    logic        write_q;
    logic [3:0]  address_q;
    logic [15:0] data_q;
    logic [14:0] limit_value;

    // Register the bus
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            address_q <= 4'd0;
            data_q <= 16'd0;
        end else begin
            write_q <= cfg_valid;
            address_q <= cfg_address;
            data_q <= cfg_data;
        end
    end

    // Saturate a limit above 32,767
    assign limit_value = data_q[15] ? 15'h7FFF : data_q[14:0];

    // Write the limits and controls
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            class_limit <= {8{15'h7FFF}};
            sweep_enable <= 1'b0;
            inject_armed <= 1'b0;
        end else begin
            for (int class_index = 0; class_index < 8; class_index++) begin
                if (write_q && address_q == 4'(class_index)) begin
                    class_limit[class_index] <= limit_value;
                end
            end
            if (write_q && address_q == 4'd8) begin
                sweep_enable <= data_q[0];
            end
            if (write_q && address_q == 4'd9 && data_q[0]) begin
                inject_armed <= 1'b1;
            end else if (inject_used) begin
                inject_armed <= 1'b0;
            end
        end
    end

    // Register the events for the top
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_valid <= 1'b0;
            drop_class <= 3'd0;
            error_parity <= 1'b0;
        end else begin
            drop_valid <= drop_event;
            drop_class <= drop_event ? drop_event_class : 3'd0;
            error_parity <= parity_event;
        end
    end

endmodule
