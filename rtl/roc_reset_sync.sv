// ============================================================================
// roc_reset_sync.sv -- reset synchronizer, asynchronous assert
// ============================================================================

// Three stages. The first feeds only the second, so that a metastable first
// stage reaches no logic. rst_n_next is the second stage: it rises one cycle
// before rst_n and closes the clock gates that are held open in reset.
module roc_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    output logic rst_n,
    output logic rst_n_next
);

    (* keep *) logic sync_stage1;
    (* keep *) logic sync_stage2;
    (* keep *) logic sync_stage3;

    always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
            sync_stage3 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
            sync_stage3 <= sync_stage2;
        end
    end

    // Scan drives the reset straight from the pin
    assign rst_n      = test_mode ? rst_n_async : sync_stage3;
    assign rst_n_next = test_mode ? rst_n_async : sync_stage2;

endmodule
