// Derotator turning y and y' back by the phase estimate of their slot.
module tsync_derot #(
    parameter int FARROW_ORDER = 2,
    localparam int HW = (FARROW_ORDER == 4) ? 19 : 16
) (
    input  logic                  core_clk,
    input  logic                  rst_n,

    input  logic                  hor_valid,
    input  logic [7:0]            hor_meta,
    input  logic signed [HW-1:0]  hor_yi,
    input  logic signed [HW-1:0]  hor_yq,
    input  logic signed [HW-1:0]  hor_dyi,
    input  logic signed [HW-1:0]  hor_dyq,

    input  logic [1:0][15:0]      rot_cos,      // per slot, from the estimator
    input  logic [1:0][15:0]      rot_sin,

    output logic                  rot_valid,
    output logic [7:0]            rot_meta,
    output logic signed [11:0]    rot_i,
    output logic signed [11:0]    rot_q,
    output logic signed [11:0]    rot_di,
    output logic signed [11:0]    rot_dq
);

    localparam int PW = HW + 16;
    localparam int SHIFT = (FARROW_ORDER == 4) ? 19 : 17;

    // Round half up, then saturate to 12 bits.
    function automatic logic signed [11:0] round_sat(input logic signed [PW:0] sum);
        logic signed [PW:0] rounded;
        logic signed [PW-SHIFT:0] scaled;
        rounded = sum + (PW+1)'(1 << (SHIFT - 1));
        scaled = rounded[PW:SHIFT];
        if (scaled > (PW-SHIFT+1)'(2047)) begin
            return 12'sd2047;
        end else if (scaled < -(PW-SHIFT+1)'(2048)) begin
            return -12'sd2048;
        end
        return scaled[11:0];
    endfunction

    // PRODUCTS

    logic signed [15:0] cos_sel;
    logic signed [15:0] sin_sel;

    assign cos_sel = hor_meta[2] ? rot_cos[1] : rot_cos[0];
    assign sin_sel = hor_meta[2] ? rot_sin[1] : rot_sin[0];

    logic              prod_valid;
    logic [7:0]        prod_meta;
    logic signed [PW-1:0] prod_yi_cos;
    logic signed [PW-1:0] prod_yq_sin;
    logic signed [PW-1:0] prod_yq_cos;
    logic signed [PW-1:0] prod_yi_sin;
    logic signed [PW-1:0] prod_dyi_cos;
    logic signed [PW-1:0] prod_dyq_sin;
    logic signed [PW-1:0] prod_dyq_cos;
    logic signed [PW-1:0] prod_dyi_sin;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_valid <= 1'b0;
            prod_meta <= '0;
        end else begin
            prod_valid <= hor_valid;
            prod_meta <= hor_meta;
        end
    end

    always_ff @(posedge core_clk) begin
        prod_yi_cos <= hor_yi * cos_sel;
        prod_yq_sin <= hor_yq * sin_sel;
        prod_yq_cos <= hor_yq * cos_sel;
        prod_yi_sin <= hor_yi * sin_sel;
        prod_dyi_cos <= hor_dyi * cos_sel;
        prod_dyq_sin <= hor_dyq * sin_sel;
        prod_dyq_cos <= hor_dyq * cos_sel;
        prod_dyi_sin <= hor_dyi * sin_sel;
    end

    // SUMS

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_valid <= 1'b0;
            rot_meta <= '0;
        end else begin
            rot_valid <= prod_valid;
            rot_meta <= prod_meta;
        end
    end

    always_ff @(posedge core_clk) begin
        rot_i <= round_sat((PW+1)'(prod_yi_cos) + (PW+1)'(prod_yq_sin));
        rot_q <= round_sat((PW+1)'(prod_yq_cos) - (PW+1)'(prod_yi_sin));
        rot_di <= round_sat((PW+1)'(prod_dyi_cos) + (PW+1)'(prod_dyq_sin));
        rot_dq <= round_sat((PW+1)'(prod_dyq_cos) - (PW+1)'(prod_dyi_sin));
    end

endmodule
