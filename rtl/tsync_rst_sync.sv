// Reset bridge that synchronizes both edges of an active-low reset.
module tsync_rst_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    // Both edges pass through the chain, so the domain enters and leaves
    // reset on its own clock edge and no register of the domain sees an
    // asynchronous reset edge while a neighbour of another reset samples it.
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // test mode bypass
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
