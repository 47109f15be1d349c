// Gain and offset of one candidate from its pass 1 sums.
// The numerator n = 64 sum cr - sum c sum r and denominator d = 64 sum r^2 - (sum r)^2
// are formed over two stages, then a restoring divider retires one bit of 128 n / d a cycle.
// The flat, negative and saturating cases are decided from n and d while it runs, and the
// offset follows in two more stages, 13 cycles after the start.
module gain_divider (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              start,
    input  logic [13:0]       sum_reference,
    input  logic [21:0]       sum_square,
    input  logic [21:0]       sum_cross,
    input  logic [13:0]       sum_current,
    input  logic [7:0]        mean_reference,
    input  logic [7:0]        mean_current,
    output logic              result_valid,
    output logic [7:0]        gain,
    output logic signed [8:0] offset
);

    // Partial products of (sum r)^2 and sum c * sum r, split on the low seven bits of sum r
    logic [20:0] square_low;
    logic [20:0] square_high;
    logic [20:0] cross_low;
    logic [20:0] cross_high;
    logic [21:0] square_total;
    logic [21:0] cross_total;
    logic [7:0]  reference_mean;
    logic [7:0]  current_mean;
    logic        product_valid;

    always_ff @(posedge clk) begin
        if (start) begin
            square_low <= 21'(sum_reference) * 21'(sum_reference[6:0]);
            square_high <= 21'(sum_reference) * 21'(sum_reference[13:7]);
            cross_low <= 21'(sum_current) * 21'(sum_reference[6:0]);
            cross_high <= 21'(sum_current) * 21'(sum_reference[13:7]);
            square_total <= sum_square;
            cross_total <= sum_cross;
            reference_mean <= mean_reference;
            current_mean <= mean_current;
        end
    end

    // Operands, loaded straight into the divider
    logic [27:0] denominator;
    logic [28:0] numerator;

    assign denominator = {square_total, 6'd0} - ({square_high, 7'd0} + 28'(square_low));
    assign numerator = {1'b0, cross_total, 6'd0} - ({1'b0, cross_high, 7'd0} + 29'(cross_low));

    // Restoring divider
    logic [28:0] remainder;
    logic [27:0] divisor;
    logic [7:0]  quotient;
    logic [2:0]  step;
    logic        dividing;
    logic        quotient_valid;
    logic        quotient_bit;
    logic [27:0] difference;
    logic [27:0] kept;

    // The remainder stays below 2d, so the difference fits when the bit is set
    assign quotient_bit = (remainder >= {1'b0, divisor});
    assign difference = remainder[27:0] - divisor;
    assign kept = quotient_bit ? difference : remainder[27:0];

    always_ff @(posedge clk) begin
        if (product_valid) begin
            remainder <= numerator;
            divisor <= denominator;
        end else if (dividing) begin
            remainder <= {kept, 1'b0};
            quotient <= {quotient[6:0], quotient_bit};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            dividing <= 1'b0;
            step <= 3'd0;
            quotient_valid <= 1'b0;
        end else begin
            product_valid <= start;
            quotient_valid <= dividing && (step == 3'd7);
            if (product_valid) begin
                dividing <= 1'b1;
                step <= 3'd0;
            end else if (dividing) begin
                dividing <= (step != 3'd7);
                step <= step + 3'd1;
            end
        end
    end

    // Clamp cases, taken in the first divider cycle while the remainder still holds n
    logic flat;
    logic nonpositive;
    logic saturated;

    always_ff @(posedge clk) begin
        if (dividing && (step == 3'd0)) begin
            flat <= (divisor < 28'd4096);
            nonpositive <= remainder[28] || (remainder == 29'd0);
            saturated <= ({1'b0, remainder} >= {1'b0, divisor, 1'b0});
        end
    end

    // Gain
    logic [7:0] gain_value;
    logic       gain_valid;

    always_ff @(posedge clk) begin
        if (quotient_valid) begin
            if (flat) begin
                gain_value <= 8'd128;
            end else if (nonpositive) begin
                gain_value <= 8'd0;
            end else if (saturated) begin
                gain_value <= 8'd255;
            end else begin
                gain_value <= quotient;
            end
        end
    end

    // Offset: with the flat gain of 128 the rounded product is exactly mean r
    logic [15:0] scaled_mean;
    logic        scaled_valid;
    logic [7:0]  scaled_gain;

    always_ff @(posedge clk) begin
        if (gain_valid) begin
            scaled_mean <= 16'(gain_value) * 16'(reference_mean) + 16'd64;
            scaled_gain <= gain_value;
        end
    end

    logic [8:0]        rounded_product;
    logic signed [9:0] offset_full;

    assign rounded_product = 9'(scaled_mean >> 7);
    assign offset_full = $signed({2'b00, current_mean}) - $signed({1'b0, rounded_product});

    always_ff @(posedge clk) begin
        if (scaled_valid) begin
            if (offset_full < -10'sd256) begin
                offset <= -9'sd256;
            end else if (offset_full > 10'sd255) begin
                offset <= 9'sd255;
            end else begin
                offset <= offset_full[8:0];
            end
            gain <= scaled_gain;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_valid <= 1'b0;
            scaled_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            gain_valid <= quotient_valid;
            scaled_valid <= gain_valid;
            result_valid <= scaled_valid;
        end
    end

endmodule
