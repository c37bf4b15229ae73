// Farrow interpolator giving the sample and its derivative at each symbol.
module tsync_interp #(
    parameter int FARROW_ORDER = 2,
    localparam int HW = (FARROW_ORDER == 4) ? 19 : 16
) (
    input  logic                   core_clk,
    input  logic                   rst_n,

    input  logic                   win_valid,
    input  logic [95:0]            win_word,     // words top-2, top-1, top from bit 0
    input  logic                   win_odd,      // nearest sample odd
    input  logic [7:0]             win_mu,       // signed offset from the nearest sample
    input  logic [7:0]             win_meta,

    output logic                   hor_valid,
    output logic [7:0]             hor_meta,
    output logic signed [HW-1:0]   hor_yi,
    output logic signed [HW-1:0]   hor_yq,
    output logic signed [HW-1:0]   hor_dyi,
    output logic signed [HW-1:0]   hor_dyq
);

    localparam int N = FARROW_ORDER;
    localparam int CW = (N == 4) ? 15 : 13;
    localparam int TAP_BASE = (N == 4) ? 0 : 1;

    // One multiply-add of the Horner scheme. The coefficient enters above
    // the eight fractional bits of mu and the two of the accumulator, and the
    // product is rounded half up. The cubic takes mu as unsigned, from the
    // sample below the point.
    function automatic logic signed [HW-1:0] horner_step(
        input logic signed [HW-1:0] acc,
        input logic [7:0]           mu,
        input logic signed [CW+2:0] coef
    );
        logic signed [HW+9:0] sum;
        logic signed [8:0]    factor;
        factor = (N == 3) ? $signed({1'b0, mu}) : $signed({mu[7], mu});
        sum = acc * factor + ((HW+10)'(coef) <<< 10) + (HW+10)'(128);
        return sum[HW+7:8];
    endfunction

    // TAP SELECT

    logic signed [7:0] sample_i [0:5];
    logic signed [7:0] sample_q [0:5];
    logic signed [7:0] tap_i [0:N];
    logic signed [7:0] tap_q [0:N];

    always_comb begin
        for (int s = 0; s < 6; s++) begin
            sample_i[s] = win_word[16*s +: 8];
            sample_q[s] = win_word[16*s+8 +: 8];
        end
        for (int t = 0; t <= N; t++) begin
            tap_i[t] = win_odd ? sample_i[TAP_BASE+t+1] : sample_i[TAP_BASE+t];
            tap_q[t] = win_odd ? sample_q[TAP_BASE+t+1] : sample_q[TAP_BASE+t];
        end

        // The cubic moves its taps one sample down for a point below the
        // nearest sample.
        if (N == 3 && win_mu[7]) begin
            for (int t = 0; t <= N; t++) begin
                tap_i[t] = win_odd ? sample_i[t+1] : sample_i[t];
                tap_q[t] = win_odd ? sample_q[t+1] : sample_q[t];
            end
        end
    end

    // BRANCH FILTERS

    logic signed [CW-1:0] branch_i [0:N];
    logic signed [CW-1:0] branch_q [0:N];
    logic signed [CW-1:0] branch_top_i;       // N times the highest coefficient
    logic signed [CW-1:0] branch_top_q;

    generate
        if (N == 2) begin : g_branch2
            always_comb begin
                for (int p = 0; p < 2; p++) begin
                    logic signed [CW-1:0] a;
                    logic signed [CW-1:0] b;
                    logic signed [CW-1:0] c;
                    logic signed [CW-1:0] c0;
                    logic signed [CW-1:0] c1;
                    logic signed [CW-1:0] c2;
                    logic signed [CW-1:0] top;
                    a = (p == 0) ? CW'(tap_i[0]) : CW'(tap_q[0]);
                    b = (p == 0) ? CW'(tap_i[1]) : CW'(tap_q[1]);
                    c = (p == 0) ? CW'(tap_i[2]) : CW'(tap_q[2]);
                    c0 = (b <<< 2) + (b <<< 1);
                    c1 = c + (c <<< 1) - a - (a <<< 1);
                    c2 = a + (a <<< 1) + c + (c <<< 1) - (b <<< 2) - (b <<< 1);
                    top = (a <<< 2) + (a <<< 1) + (c <<< 2) + (c <<< 1) - (b <<< 3) - (b <<< 2);
                    if (p == 0) begin
                        branch_i[0] = c0;
                        branch_i[1] = c1;
                        branch_i[2] = c2;
                        branch_top_i = top;
                    end else begin
                        branch_q[0] = c0;
                        branch_q[1] = c1;
                        branch_q[2] = c2;
                        branch_top_q = top;
                    end
                end
            end
        end else if (N == 3) begin : g_branch3
            always_comb begin
                for (int p = 0; p < 2; p++) begin
                    logic signed [CW-1:0] a;
                    logic signed [CW-1:0] b;
                    logic signed [CW-1:0] c;
                    logic signed [CW-1:0] e;
                    logic signed [CW-1:0] c0;
                    logic signed [CW-1:0] c1;
                    logic signed [CW-1:0] c2;
                    logic signed [CW-1:0] c3;
                    logic signed [CW-1:0] top;
                    a = (p == 0) ? CW'(tap_i[0]) : CW'(tap_q[0]);
                    b = (p == 0) ? CW'(tap_i[1]) : CW'(tap_q[1]);
                    c = (p == 0) ? CW'(tap_i[2]) : CW'(tap_q[2]);
                    e = (p == 0) ? CW'(tap_i[3]) : CW'(tap_q[3]);
                    c0 = (b <<< 2) + (b <<< 1);
                    c1 = (c <<< 2) + (c <<< 1) - (a <<< 1) - (b <<< 1) - b - e;
                    c2 = a + (a <<< 1) + c + (c <<< 1) - (b <<< 2) - (b <<< 1);
                    c3 = e - a + b + (b <<< 1) - c - (c <<< 1);
                    top = (b <<< 3) + b + e + (e <<< 1) - a - (a <<< 1) - (c <<< 3) - c;
                    if (p == 0) begin
                        branch_i[0] = c0;
                        branch_i[1] = c1;
                        branch_i[2] = c2;
                        branch_i[3] = c3;
                        branch_top_i = top;
                    end else begin
                        branch_q[0] = c0;
                        branch_q[1] = c1;
                        branch_q[2] = c2;
                        branch_q[3] = c3;
                        branch_top_q = top;
                    end
                end
            end
        end else begin : g_branch4
            always_comb begin
                for (int p = 0; p < 2; p++) begin
                    logic signed [CW-1:0] a;
                    logic signed [CW-1:0] b;
                    logic signed [CW-1:0] c;
                    logic signed [CW-1:0] e;
                    logic signed [CW-1:0] f;
                    logic signed [CW-1:0] c0;
                    logic signed [CW-1:0] c1;
                    logic signed [CW-1:0] c2;
                    logic signed [CW-1:0] c3;
                    logic signed [CW-1:0] c4;
                    logic signed [CW-1:0] top;
                    a = (p == 0) ? CW'(tap_i[0]) : CW'(tap_q[0]);
                    b = (p == 0) ? CW'(tap_i[1]) : CW'(tap_q[1]);
                    c = (p == 0) ? CW'(tap_i[2]) : CW'(tap_q[2]);
                    e = (p == 0) ? CW'(tap_i[3]) : CW'(tap_q[3]);
                    f = (p == 0) ? CW'(tap_i[4]) : CW'(tap_q[4]);
                    c0 = (c <<< 4) + (c <<< 3);
                    c1 = ((a - f) <<< 1) + ((e - b) <<< 4);
                    c2 = ((b + e) <<< 4) - (c <<< 5) + (c <<< 1) - a - f;
                    c3 = ((f - a) <<< 1) + ((b - e) <<< 2);
                    c4 = a + f + (c <<< 2) + (c <<< 1) - ((b + e) <<< 2);
                    top = ((a + f) <<< 2) + (c <<< 4) + (c <<< 3) - ((b + e) <<< 4);
                    if (p == 0) begin
                        branch_i[0] = c0;
                        branch_i[1] = c1;
                        branch_i[2] = c2;
                        branch_i[3] = c3;
                        branch_i[4] = c4;
                        branch_top_i = top;
                    end else begin
                        branch_q[0] = c0;
                        branch_q[1] = c1;
                        branch_q[2] = c2;
                        branch_q[3] = c3;
                        branch_q[4] = c4;
                        branch_top_q = top;
                    end
                end
            end
        end
    endgenerate

    // STAGE REGISTERS

    // Stage 0 holds the branch outputs, stage j the result of Horner step j.
    logic                  st_valid [0:N];
    logic [7:0]            st_meta  [0:N];
    logic [7:0]            st_mu    [0:N];
    logic signed [CW-1:0]  st_ci    [0:N][0:N];
    logic signed [CW-1:0]  st_cq    [0:N][0:N];
    logic signed [HW-1:0]  st_yi    [0:N];
    logic signed [HW-1:0]  st_yq    [0:N];
    logic signed [HW-1:0]  st_dyi   [0:N];
    logic signed [HW-1:0]  st_dyq   [0:N];

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s <= N; s++) begin
                st_valid[s] <= 1'b0;
                st_meta[s] <= '0;
            end
        end else begin
            st_valid[0] <= win_valid;
            st_meta[0] <= win_meta;
            for (int s = 1; s <= N; s++) begin
                st_valid[s] <= st_valid[s-1];
                st_meta[s] <= st_meta[s-1];
            end
        end
    end

    // branch stage
    always_ff @(posedge core_clk) begin
        st_mu[0] <= win_mu;
        for (int i = 0; i <= N; i++) begin
            st_ci[0][i] <= branch_i[i];
            st_cq[0][i] <= branch_q[i];
        end
        st_yi[0] <= HW'(branch_i[N]) <<< 2;
        st_yq[0] <= HW'(branch_q[N]) <<< 2;
        st_dyi[0] <= HW'(branch_top_i) <<< 2;
        st_dyq[0] <= HW'(branch_top_q) <<< 2;
    end

    // HORNER STEPS

    // Step j adds coefficient N-j to y and (N-j) times it to y'. The y'
    // polynomial is one degree lower, so its last register is a plain delay.
    generate
        for (genvar j = 1; j <= N; j++) begin : g_step
            localparam int K = N - j;
            logic signed [CW+2:0] coef_yi;
            logic signed [CW+2:0] coef_yq;
            logic signed [CW+2:0] coef_dyi;
            logic signed [CW+2:0] coef_dyq;

            assign coef_yi = (CW+3)'(st_ci[j-1][K]);
            assign coef_yq = (CW+3)'(st_cq[j-1][K]);
            assign coef_dyi = coef_yi * (CW+3)'(K);
            assign coef_dyq = coef_yq * (CW+3)'(K);

            always_ff @(posedge core_clk) begin
                st_mu[j] <= st_mu[j-1];
                for (int i = 0; i < K; i++) begin
                    st_ci[j][i] <= st_ci[j-1][i];
                    st_cq[j][i] <= st_cq[j-1][i];
                end
                st_yi[j] <= horner_step(st_yi[j-1], st_mu[j-1], coef_yi);
                st_yq[j] <= horner_step(st_yq[j-1], st_mu[j-1], coef_yq);
                if (j < N) begin
                    st_dyi[j] <= horner_step(st_dyi[j-1], st_mu[j-1], coef_dyi);
                    st_dyq[j] <= horner_step(st_dyq[j-1], st_mu[j-1], coef_dyq);
                end else begin
                    st_dyi[j] <= st_dyi[j-1];
                    st_dyq[j] <= st_dyq[j-1];
                end
            end
        end
    endgenerate

    assign hor_valid = st_valid[N];
    assign hor_meta = st_meta[N];
    assign hor_yi = st_yi[N];
    assign hor_yq = st_yq[N];
    assign hor_dyi = st_dyi[N];
    assign hor_dyq = st_dyq[N];

endmodule
