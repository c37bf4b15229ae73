// Two-entry estimate queue that sends each estimate as three port words.
module tsync_estq (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push,
    input  logic [2:0]  push_status,
    input  logic [7:0]  push_tag,
    input  logic [3:0]  push_carrier,
    input  logic [7:0]  push_discards,
    input  logic [3:0]  push_passes,
    input  logic [15:0] push_timing,
    input  logic [14:0] push_corr,
    input  logic [15:0] push_phase,
    input  logic        push_release,
    input  logic [1:0]  push_buf,
    output logic        room,

    output logic [31:0] est_data,
    output logic        est_valid,
    input  logic        est_ready,

    output logic        release_pulse,
    output logic [1:0]  release_buf
);

    localparam int RECORD_W = 77;

    logic [RECORD_W-1:0] entry_data [2];
    logic [RECORD_W-1:0] push_record;
    logic                write_ptr_q;
    logic                read_ptr_q;
    logic [1:0]          count_q;
    logic [1:0]          word_q;

    logic [31:0]         out_data_q;
    logic                out_valid_q;
    logic                out_release_q;
    logic [1:0]          out_buf_q;

    assign push_record = {push_status, push_tag, push_carrier, push_discards, push_passes,
                          push_timing, push_corr, push_phase, push_release, push_buf};

    assign room = count_q != 2'd2;

    // STORAGE

    for (genvar index = 0; index < 2; index++) begin : g_entry
        logic                entry_clk;
        logic [RECORD_W-1:0] entry_q;

        // open during reset so that the reset value is loaded in simulation
        tsync_cg u_cg (
            .clk     (clk),
            .enable  ((push && room && write_ptr_q == 1'(index)) || !rst_n),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_q <= '0;
            end else begin
                entry_q <= push_record;
            end
        end

        assign entry_data[index] = entry_q;
    end

    // HEAD FIELDS

    logic [RECORD_W-1:0] head;
    logic [2:0]          head_status;
    logic [7:0]          head_tag;
    logic [3:0]          head_carrier;
    logic [7:0]          head_discards;
    logic [3:0]          head_passes;
    logic [15:0]         head_timing;
    logic [14:0]         head_corr;
    logic [15:0]         head_phase;
    logic                head_release;
    logic [1:0]          head_buf;

    assign head = entry_data[read_ptr_q];
    assign {head_status, head_tag, head_carrier, head_discards, head_passes,
            head_timing, head_corr, head_phase, head_release, head_buf} = head;

    logic [31:0] head_word;

    always_comb begin
        case (word_q)
            2'd0:    head_word = {1'b1, head_status, head_tag, head_carrier, head_discards, head_passes, 4'd0};
            2'd1:    head_word = {16'd0, head_timing};
            default: head_word = {1'b0, head_corr, head_phase};
        endcase
    end

    // WORD SEQUENCE

    logic load;
    logic pop;
    logic taken;

    assign taken = out_valid_q && est_ready;
    assign load = (!out_valid_q || est_ready) && count_q != 2'd0;
    assign pop = load && word_q == 2'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr_q <= 1'b0;
            read_ptr_q <= 1'b0;
            count_q <= 2'd0;
            word_q <= 2'd0;
        end else begin
            if (push && room) begin
                write_ptr_q <= !write_ptr_q;
            end
            if (pop) begin
                read_ptr_q <= !read_ptr_q;
            end
            if (push && room && !pop) begin
                count_q <= count_q + 2'd1;
            end else if (pop && !(push && room)) begin
                count_q <= count_q - 2'd1;
            end
            if (load) begin
                word_q <= (word_q == 2'd2) ? 2'd0 : word_q + 2'd1;
            end
        end
    end

    // PORT REGISTER

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data_q <= 32'd0;
            out_valid_q <= 1'b0;
            out_release_q <= 1'b0;
            out_buf_q <= 2'd0;
        end else if (load) begin
            out_data_q <= head_word;
            out_valid_q <= 1'b1;
            out_release_q <= head_release && word_q == 2'd2;
            out_buf_q <= head_buf;
        end else if (taken) begin
            out_valid_q <= 1'b0;
        end
    end

    assign est_data = out_data_q;
    assign est_valid = out_valid_q;

    // BUFFER RELEASE

    assign release_pulse = taken && out_release_q;
    assign release_buf = out_buf_q;

endmodule
