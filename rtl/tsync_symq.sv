// Symbol queue at the decoder port, bypassed while empty.
module tsync_symq (
    input  logic         core_clk,
    input  logic         rst_n,

    input  logic         sym_issue,     // a symbol entered the pipeline
    output logic         sym_space,

    input  logic         rot_valid,
    input  logic [7:0]   rot_meta,
    input  logic [11:0]  rot_i,
    input  logic [11:0]  rot_q,
    input  logic [1:0]   final_pass,    // per slot

    output logic [31:0]  sym_data,
    output logic         sym_last,
    output logic         sym_valid,
    input  logic         sym_ready
);

    localparam int DEPTH = 16;
    localparam int ENTRIES = DEPTH + 1;           // storage and the output register

    // RESERVATION

    // Symbols in flight and symbols held together never exceed the entries,
    // so the pipeline never has to stop. The symbol on sym_issue is counted
    // as well, because the reader chose it a cycle ago against the old count.
    logic [4:0] reserved;
    logic       take;

    assign take = sym_valid & sym_ready;
    assign sym_space = (reserved + 5'(sym_issue) < 5'(ENTRIES));

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= '0;
        end else if (sym_issue & ~take) begin
            reserved <= reserved + 5'd1;
        end else if (take & ~sym_issue) begin
            reserved <= reserved - 5'd1;
        end
    end

    // STORAGE

    logic [32:0] store [0:DEPTH-1];
    logic [3:0]  head;
    logic [3:0]  tail;
    logic [4:0]  count;
    logic [32:0] incoming;
    logic        out_free;
    logic        bypass;
    logic        push;
    logic        pop;

    assign incoming = {rot_meta[7], 1'b0, rot_meta[6:0], rot_q, rot_i};
    assign out_free = ~sym_valid | sym_ready;
    assign bypass = rot_valid & out_free & (count == 5'd0);
    assign push = rot_valid & ~bypass;
    assign pop = out_free & (count != 5'd0);

    always_ff @(posedge core_clk) begin
        if (push) begin
            store[tail] <= incoming;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
            count <= '0;
        end else begin
            if (push) begin
                tail <= tail + 4'd1;
            end
            if (pop) begin
                head <= head + 4'd1;
            end
            if (push & ~pop) begin
                count <= count + 5'd1;
            end else if (pop & ~push) begin
                count <= count - 5'd1;
            end
        end
    end

    // OUTPUT REGISTER

    // Bit 31 follows the final-pass flag of the slot in bit 26 in every
    // cycle, so it is right on the cycle a symbol is loaded and while it waits.
    logic slot_next;

    always_comb begin
        slot_next = sym_data[26];
        if (pop) begin
            slot_next = store[head][26];
        end else if (bypass) begin
            slot_next = incoming[26];
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            sym_last <= 1'b0;
            sym_data <= '0;
        end else begin
            sym_data[31] <= final_pass[slot_next];
            if (pop) begin
                sym_valid <= 1'b1;
                {sym_last, sym_data[30:0]} <= {store[head][32], store[head][30:0]};
            end else if (bypass) begin
                sym_valid <= 1'b1;
                {sym_last, sym_data[30:0]} <= {incoming[32], incoming[30:0]};
            end else if (take) begin
                sym_valid <= 1'b0;
            end
        end
    end

endmodule
