// Eight-entry descriptor queue with a registered ready.
module tsync_descq (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [46:0] in_data,
    input  logic        in_valid,
    output logic        in_ready,

    output logic [46:0] out_data,
    output logic        out_valid,
    input  logic        out_pop
);

    logic [46:0] entry_data [8];
    logic [2:0]  write_ptr_q;
    logic [2:0]  read_ptr_q;
    logic [3:0]  count_q;
    logic [3:0]  count_d;
    logic        room_q;
    logic        push;
    logic        pop;

    // POINTERS

    assign push = in_valid && room_q;
    assign pop = out_pop && count_q != 4'd0;

    always_comb begin
        count_d = count_q;
        if (push && !pop) begin
            count_d = count_q + 4'd1;
        end else if (pop && !push) begin
            count_d = count_q - 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr_q <= 3'd0;
            read_ptr_q <= 3'd0;
            count_q <= 4'd0;
            room_q <= 1'b1;
        end else begin
            if (push) begin
                write_ptr_q <= write_ptr_q + 3'd1;
            end
            if (pop) begin
                read_ptr_q <= read_ptr_q + 3'd1;
            end
            count_q <= count_d;
            room_q <= count_d != 4'd8;
        end
    end

    // Ready falls and rises with the bridge output, on the same edges as the
    // synchronized reset.
    assign in_ready = room_q && rst_n;

    // STORAGE

    for (genvar index = 0; index < 8; index++) begin : g_entry
        logic        entry_clk;
        logic [46:0] entry_q;

        // open during reset so that the reset value is loaded in simulation
        tsync_cg u_cg (
            .clk     (clk),
            .enable  ((push && write_ptr_q == 3'(index)) || !rst_n),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_q <= 47'd0;
            end else begin
                entry_q <= in_data;
            end
        end

        assign entry_data[index] = entry_q;
    end

    assign out_data = entry_data[read_ptr_q];
    assign out_valid = count_q != 4'd0;

endmodule
