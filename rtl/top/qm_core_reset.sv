// Core reset sequencing

module qm_core_reset (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic test_mode,
    output logic core_reset_n,
    output logic column_reset_n,
    output logic core_ready
);

    logic       synchronized_n;
    logic [3:0] stretch;

    qm_reset_sync u_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (synchronized_n)
    );

    // Hold the reset for 16 cycles after release, long enough to flush the
    // reset pipeline and for the fabric side to see the reset and withdraw
    // any request before the core side leaves it.
    always_ff @(posedge core_clk) begin
        if (!synchronized_n) begin
            stretch <= 4'd0;
        end else if (stretch != 4'd15) begin
            stretch <= stretch + 4'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        core_reset_n <= synchronized_n && stretch == 4'd15;
    end

    // Pipeline the reset toward the column stages
    always_ff @(posedge core_clk) begin
        column_reset_n <= core_reset_n;
        core_ready <= column_reset_n;
    end

endmodule
