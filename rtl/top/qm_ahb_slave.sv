// AHB-Lite slave

module qm_ahb_slave (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,

    input  logic        hsel,
    input  logic [11:0] haddr,
    // htrans[1] alone marks NONSEQ and SEQ against IDLE and BUSY.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    input  logic        core_ready,
    input  logic        mbist_seen,

    output logic        request,
    output logic        request_write,
    output logic [9:0]  request_address,
    output logic [31:0] request_data,
    input  logic        response_valid,
    input  logic        response_error,
    input  logic [31:0] response_data
);

    localparam logic [31:0] DESIGN_ID = 32'h51D0_7001;

    typedef enum logic [2:0] {
        IDLE,
        CORE_START,
        CORE_WAIT,
        ERROR_FIRST,
        ERROR_SECOND
    } state_t;

    state_t      state;
    logic        accept;
    logic [9:0]  word;
    logic        size_ok;
    logic        fabric_register;
    logic        core_register;
    logic [31:0] fabric_read_data;

    // Gate with hreadyout as well, so that a bus that holds hready high
    // during this slave's wait states cannot start a second transfer.
    assign accept = hsel & hready & htrans[1] & hreadyout;

    // Decode the word address
    assign word = haddr[11:2];
    assign size_ok = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
    assign fabric_register = (word == 10'h000) || (word == 10'h001);

    always_comb begin
        core_register = 1'b0;
        if (word >= 10'h040 && word <= 10'h07F) begin
            core_register = 1'b1;
        end
        if (word >= 10'h008 && word <= 10'h014) begin
            core_register = 1'b1;
        end
        if (word >= 10'h004 && word <= 10'h006) begin
            core_register = 1'b1;
        end
    end

    always_comb begin
        fabric_read_data = DESIGN_ID;
        if (word[0]) begin
            fabric_read_data = {30'd0, mbist_seen, core_ready};
        end
    end

    // Run the data phase
    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            request <= 1'b0;
        end else begin
            case (state)
                CORE_START: begin
                    request <= 1'b1;
                    state <= CORE_WAIT;
                end

                CORE_WAIT: begin
                    if (response_valid) begin
                        request <= 1'b0;
                        if (response_error) begin
                            hresp <= 1'b1;
                            state <= ERROR_FIRST;
                        end else begin
                            hreadyout <= 1'b1;
                            state <= IDLE;
                        end
                    end
                end

                ERROR_FIRST: begin
                    hreadyout <= 1'b1;
                    state <= ERROR_SECOND;
                end

                default: begin
                    hresp <= 1'b0;
                    state <= IDLE;
                    if (accept) begin
                        if (!size_ok || !(fabric_register || core_register)) begin
                            hreadyout <= 1'b0;
                            hresp <= 1'b1;
                            state <= ERROR_FIRST;
                        end else if (core_register) begin
                            hreadyout <= 1'b0;
                            state <= CORE_START;
                        end
                    end
                end
            endcase
        end
    end

    // Hold the transfer for the crossing
    always_ff @(posedge fabric_clk) begin
        if (accept) begin
            request_write <= hwrite;
            request_address <= word;
        end
        if (state == CORE_START) begin
            request_data <= hwdata;
        end
    end

    // Register the read data
    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            hrdata <= 32'd0;
        end else if (accept) begin
            hrdata <= (fabric_register && !hwrite) ? fabric_read_data : 32'd0;
        end else if (state == CORE_WAIT && response_valid) begin
            hrdata <= (request_write || response_error) ? 32'd0 : response_data;
        end
    end

endmodule
