// Register file and clock crossing

module qm_registers (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        core_clk,
    input  logic        core_reset_n,

    input  logic        request,
    input  logic        request_write,
    input  logic [9:0]  request_address,
    input  logic [31:0] request_data,
    output logic        response_valid,
    output logic        response_error,
    output logic [31:0] response_data,
    output logic        core_ready_seen,
    output logic        mbist_seen,

    input  logic        core_ready,
    input  logic        mbist_mode,

    output logic [7:0]  cfg_valid,
    output logic [3:0]  cfg_address,
    output logic [15:0] cfg_data,
    input  logic [7:0]  error_parity,

    output logic        bist_start,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic        bist_any_fail,
    input  logic [47:0] bist_result,
    input  logic [15:0] bist_cycles,

    output logic [5:0]  drop_index,
    input  logic [31:0] drop_count
);

    localparam logic [14:0] LIMIT_MAX = 15'h7FFF;

    typedef enum logic [1:0] {
        SETTLE,
        IDLE,
        REQUEST,
        RELEASE
    } fabric_state_t;

    typedef enum logic [2:0] {
        WAIT_REQUEST,
        SELECT,
        SNAPSHOT,
        COLLECT,
        EXECUTE,
        HOLD_ACK
    } core_state_t;

    fabric_state_t fabric_state;
    logic [1:0]    settle_count;
    logic          handshake_request;
    logic          acknowledge_seen;
    logic          held_write;
    logic [9:0]    held_address;
    logic [31:0]   held_data;

    core_state_t   core_state;
    logic          request_seen;
    logic          handshake_acknowledge;
    logic          operation_write;
    logic [9:0]    operation_address;
    logic [31:0]   operation_data;
    logic [31:0]   read_hold;
    logic [31:0]   read_value;
    logic          mbist_core;

    logic          sweep_enable;
    logic [14:0]   class_limit [8];
    logic [14:0]   limit_value;
    logic [7:0]    parity_status;
    logic [7:0]    parity_event;

    // Bring the core status into the fabric domain
    qm_sync_2ff #(.RESET_VALUE(1'b0)) u_core_ready_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (core_ready),
        .q     (core_ready_seen)
    );

    always_ff @(posedge core_clk) begin
        mbist_core <= mbist_mode;
    end

    qm_sync_2ff #(.RESET_VALUE(1'b0)) u_mbist_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (mbist_core),
        .q     (mbist_seen)
    );

    // Start with the acknowledge seen high, so that after a fabric reset no
    // request is raised until an acknowledge left over from before the
    // reset has been seen low.
    qm_sync_2ff #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (handshake_acknowledge),
        .q     (acknowledge_seen)
    );

    // Run the fabric side of the four-phase handshake
    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            fabric_state <= SETTLE;
            settle_count <= 2'd0;
            handshake_request <= 1'b0;
            response_valid <= 1'b0;
            response_error <= 1'b0;
        end else begin
            response_valid <= 1'b0;
            response_error <= 1'b0;
            case (fabric_state)
                // Wait four cycles after a fabric reset, so that a request the
                // core side took just before the reset has been acknowledged
                // before the acknowledge synchronizer is trusted.
                SETTLE: begin
                    settle_count <= settle_count + 2'd1;
                    if (settle_count == 2'd3) begin
                        fabric_state <= RELEASE;
                    end
                end

                IDLE: begin
                    if (request && !response_valid) begin
                        if (!core_ready_seen) begin
                            response_valid <= 1'b1;
                            response_error <= 1'b1;
                        end else begin
                            handshake_request <= 1'b1;
                            fabric_state <= REQUEST;
                        end
                    end
                end

                REQUEST: begin
                    if (acknowledge_seen) begin
                        handshake_request <= 1'b0;
                        response_valid <= 1'b1;
                        fabric_state <= RELEASE;
                    end else if (!core_ready_seen) begin
                        handshake_request <= 1'b0;
                        response_valid <= 1'b1;
                        response_error <= 1'b1;
                        fabric_state <= RELEASE;
                    end
                end

                default: begin
                    if (!acknowledge_seen) begin
                        fabric_state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the transfer while the request is raised
    always_ff @(posedge fabric_clk) begin
        if (fabric_state == IDLE && request) begin
            held_write <= request_write;
            held_address <= request_address;
            held_data <= request_data;
        end
    end

    // Take the read data once the acknowledge is seen
    always_ff @(posedge fabric_clk) begin
        if (fabric_state == REQUEST && acknowledge_seen) begin
            response_data <= read_hold;
        end
    end

    // Run the core side of the handshake
    qm_sync_2ff #(.RESET_VALUE(1'b0)) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (handshake_request),
        .q     (request_seen)
    );

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            core_state <= WAIT_REQUEST;
            handshake_acknowledge <= 1'b0;
        end else begin
            case (core_state)
                WAIT_REQUEST: begin
                    if (request_seen) begin
                        core_state <= SELECT;
                    end
                end

                // Wait for the three registered stages of the drop counter read.
                // Writes wait as well, which keeps one access time for every
                // core-domain register.
                SELECT: begin
                    core_state <= SNAPSHOT;
                end

                SNAPSHOT: begin
                    core_state <= COLLECT;
                end

                COLLECT: begin
                    core_state <= EXECUTE;
                end

                EXECUTE: begin
                    handshake_acknowledge <= 1'b1;
                    core_state <= HOLD_ACK;
                end

                default: begin
                    if (!request_seen) begin
                        handshake_acknowledge <= 1'b0;
                        core_state <= WAIT_REQUEST;
                    end
                end
            endcase
        end
    end

    // Capture the held transfer in the core domain
    always_ff @(posedge core_clk) begin
        if (core_state == WAIT_REQUEST && request_seen) begin
            operation_write <= held_write;
            operation_address <= held_address;
            operation_data <= held_data;
        end
    end

    // Saturate a class limit write
    always_comb begin
        limit_value = operation_data[14:0];
        if (operation_data[31:15] != 17'd0) begin
            limit_value = LIMIT_MAX;
        end
    end

    // Write the core registers
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            sweep_enable <= 1'b0;
            for (int index = 0; index < 8; index++) begin
                class_limit[index] <= LIMIT_MAX;
            end
        end else if (core_state == EXECUTE && operation_write) begin
            if (operation_address == 10'h004) begin
                sweep_enable <= operation_data[0];
            end
            if (operation_address[9:3] == 7'h01) begin
                class_limit[operation_address[2:0]] <= limit_value;
            end
        end
    end

    // Register the parity events and keep their status
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            parity_event <= 8'd0;
            parity_status <= 8'd0;
        end else begin
            parity_event <= error_parity;
            if (core_state == EXECUTE && operation_write && operation_address == 10'h006) begin
                parity_status <= (parity_status & ~operation_data[7:0]) | parity_event;
            end else begin
                parity_status <= parity_status | parity_event;
            end
        end
    end

    // Send configuration writes to the slices
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            cfg_valid <= 8'd0;
        end else begin
            cfg_valid <= 8'd0;
            if (core_state == EXECUTE && operation_write) begin
                if (operation_address == 10'h004 || operation_address[9:3] == 7'h01) begin
                    cfg_valid <= 8'hFF;
                end
                if (operation_address == 10'h005) begin
                    cfg_valid <= operation_data[7:0];
                end
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_state == EXECUTE) begin
            cfg_address <= 4'd8;
            cfg_data <= {15'd0, operation_data[0]};
            if (operation_address[9:3] == 7'h01) begin
                cfg_address <= {1'b0, operation_address[2:0]};
                cfg_data <= {1'b0, limit_value};
            end
            if (operation_address == 10'h005) begin
                cfg_address <= 4'd9;
                cfg_data <= 16'd1;
            end
        end
    end

    // Start the BIST sequencer
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            bist_start <= 1'b0;
        end else begin
            bist_start <= core_state == EXECUTE && operation_write && operation_address == 10'h010 && operation_data[0];
        end
    end

    // Select the read data
    assign drop_index = operation_address[5:0];

    always_comb begin
        read_value = 32'd0;
        case (operation_address)
            10'h004: read_value = {31'd0, sweep_enable};
            10'h006: read_value = {24'd0, parity_status};
            10'h011: read_value = {29'd0, bist_any_fail, bist_done, bist_busy};
            10'h012: read_value = bist_result[31:0];
            10'h013: read_value = {16'd0, bist_result[47:32]};
            10'h014: read_value = {16'd0, bist_cycles};
            default: begin
                if (operation_address[9:3] == 7'h01) begin
                    read_value = {17'd0, class_limit[operation_address[2:0]]};
                end
                if (operation_address[9:6] == 4'h1) begin
                    read_value = drop_count;
                end
            end
        endcase
    end

    // Snapshot the read data for the fabric side
    always_ff @(posedge core_clk) begin
        if (core_state == EXECUTE) begin
            read_hold <= read_value;
        end
    end

endmodule
