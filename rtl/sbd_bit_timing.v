// Bit timing and clock-edge capture

module sbd_bit_timing (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        active,

    input  wire [1:0]  protocol,
    input  wire        spi_cpol,
    input  wire        spi_cpha,
    input  wire        spi_ss_high,
    input  wire [19:0] bit_len,
    input  wire [19:0] sample_pt,

    input  wire [7:0]  filt_0,
    input  wire        level_0,
    input  wire        rise_0,
    input  wire [2:0]  rise_pos_0,
    input  wire        fall_0,
    input  wire [2:0]  fall_pos_0,
    input  wire [7:0]  filt_1,
    input  wire        rise_1,
    input  wire [2:0]  rise_pos_1,
    input  wire        fall_1,
    input  wire [2:0]  fall_pos_1,
    input  wire [7:0]  filt_2,
    input  wire        rise_2,
    input  wire [2:0]  rise_pos_2,
    input  wire        fall_2,
    input  wire [2:0]  fall_pos_2,

    input  wire [2:0]  hard_sync_ok,
    input  wire [2:0]  resync_ok,

    output wire        bit_valid,
    output wire        bit_value,
    output wire [2:0]  bit_pos,
    output wire        event_start,
    output wire        event_stop,
    output wire        start_first,
    output wire        stop_first,
    output wire        stop_before_start,
    output wire        select_idle,
    output wire        start_after_idle
);

    localparam [1:0] SPI = 2'd2;
    localparam [1:0] I2C = 2'd3;

    // The phase is kept as the count of samples from sample 0 of the word to
    // the next sample point, (SP - phase) mod N, less 8 (ahead) and less SP
    // (lag). The sign of ahead shows a sample point in this word, and lag is
    // the shift for an edge at sample 0.
    reg  [20:0] ahead;
    reg  [20:0] lag;

    // Hold three more copies of the sample point, one each for the counts at
    // the edge, the shift and the sync decision, so that no select fans out
    // to every count bit. They are held inverted, or synthesis merges them
    // with ahead.
    reg  [3:0]  base_point_n;
    reg  [3:0]  shift_point_n;
    reg  [3:0]  sync_point_n;

    // Configuration copies and bit constants
    reg         timed;
    reg         clock_rise;
    reg         select_high;
    reg         spi;
    reg  [19:0] len_minus_8;
    reg  [20:0] len_span;
    reg  [17:0] wrap_upper;
    reg  [17:0] span_upper_less;

    wire [20:0] ahead_next;
    wire [20:0] lag_next;

    wire        base_late;
    wire        shift_here;
    wire [2:0]  shift_pos;
    wire        shift_late;
    wire        point_here;
    wire [2:0]  point_pos;
    wire        point_value;
    wire        point_late;
    wire        sync_before;
    wire        sync;

    wire [17:0] ahead_upper_less;
    wire [17:0] lag_upper_less;
    wire [17:0] start_upper;
    wire [17:0] start_upper_less;
    wire [3:0]  ahead_low_sum;
    wire [3:0]  lag_low_sum;
    wire [20:0] ahead_wrap;
    wire [20:0] lag_wrap;
    wire [20:0] ahead_minus_8;
    wire [20:0] lag_minus_8;
    wire [20:0] ahead_free;
    wire [20:0] lag_free;

    wire [2:0]  since_point;
    wire        borrow;
    wire        borrow_1;
    wire        borrow_late;
    wire        borrow_late_1;
    wire [3:0]  lag_zeros;
    wire [16:0] upper;
    wire [16:0] upper_1;
    wire [17:0] upper_late;
    wire [16:0] upper_late_1;
    wire        back_now;
    wire        back_late;
    wire [19:0] size_now;
    wire [19:0] size_late;
    wire        shift_back;
    wire [19:0] shift_size;
    wire [41:0] base;
    wire [41:0] step;
    wire [3:0]  direct_low_sum;
    wire [20:0] ahead_direct;
    wire [20:0] lag_direct;

    // The step count, its select and the sync decision come from the module
    // that the late change replaces (sbd_sync_step)
    wire [7:0]  step_count;
    wire        stepped;

    wire        clock_edge;
    wire [2:0]  clock_pos;
    wire        select_at_clock;
    wire [7:0]  scl_before;
    wire        scl_high_fall;
    wire        scl_high_rise;
    wire        select_start;
    wire        select_stop;
    wire [2:0]  select_start_pos;
    wire [2:0]  select_stop_pos;
    wire        i2c_start;
    wire        i2c_stop;
    wire        line_start;
    wire        line_stop;
    wire [2:0]  start_pos;
    wire [2:0]  stop_pos;

    // Copy the configuration and derive the bit constants
    // The second rank settles one cycle after the first. A slot runs five
    // inactive cycles after its enable before it decodes, and its
    // configuration cannot change while it is enabled.
    always @(posedge clk) begin
        timed <= ~protocol[1];
        clock_rise <= protocol == I2C || spi_cpol == spi_cpha;
        select_high <= spi_ss_high;
        spi <= protocol == SPI;
        len_minus_8 <= bit_len - 20'd8;
        len_span <= {1'b0, bit_len} - {1'b0, sample_pt};
        wrap_upper <= {1'b0, len_minus_8[19:3]} - 18'd1;
        span_upper_less <= len_span[20:3] - 18'd1;
    end

    // Locate the sample point in this word
    assign base_late = ~base_point_n[3] & (~base_point_n[2:0] < fall_pos_0);
    assign shift_here = ~shift_point_n[3];
    assign shift_pos = ~shift_point_n[2:0];
    assign shift_late = shift_here & (shift_pos < fall_pos_0);
    assign point_here = ~sync_point_n[3];
    assign point_pos = ~sync_point_n[2:0];
    assign point_value = filt_0[point_pos];
    assign point_late = point_here & (point_pos < fall_pos_0);

    // Wrap the counts past a sample point in this word. The point is then at
    // sample ahead[2:0], so each count is a constant plus that position.
    assign ahead_low_sum = {1'b0, len_minus_8[2:0]} + {1'b0, ahead[2:0]};
    assign lag_low_sum = {1'b0, len_span[2:0]} + {1'b0, ahead[2:0]};
    assign ahead_wrap = {ahead_low_sum[3] ? {1'b0, len_minus_8[19:3]} : wrap_upper, ahead_low_sum[2:0]};
    assign lag_wrap = {lag_low_sum[3] ? len_span[20:3] : span_upper_less, lag_low_sum[2:0]};

    // Count down one word
    assign ahead_minus_8 = {ahead_upper_less, ahead[2:0]};
    assign lag_minus_8 = {lag_upper_less, lag[2:0]};
    assign ahead_free = ahead[20] ? ahead_wrap : ahead_minus_8;
    assign lag_free = ahead[20] ? lag_wrap : lag_minus_8;

    // Measure the shift at the edge as a direction and a size, for an edge
    // with no sample point before it in the word and for one after a sample
    // point. A negative shift x is sized as ~(x - 1). Subtracting a sample
    // index borrows at most 8, so the upper bits come from the count or the
    // count less 8.
    assign borrow = lag[2:0] < fall_pos_0;
    assign borrow_1 = lag[2:0] <= fall_pos_0;
    assign upper = borrow ? lag_upper_less[16:0] : lag[19:3];
    assign upper_1 = borrow_1 ? lag_upper_less[16:0] : lag[19:3];

    // Take the sign from a zero test of lag, ahead of the count-down
    assign back_now = lag[20] ^ (borrow & (&lag_zeros) & ~lag[19]);

    assign size_now = back_now ? ~{upper_1, lag[2:0] + ~fall_pos_0} : {upper, lag[2:0] - fall_pos_0};

    // Measure the shift after a sample point from the constant N - SP
    assign since_point = fall_pos_0 - shift_pos;
    assign borrow_late = len_span[2:0] < since_point;
    assign borrow_late_1 = len_span[2:0] <= since_point;
    assign upper_late = borrow_late ? span_upper_less : len_span[20:3];
    assign upper_late_1 = borrow_late_1 ? span_upper_less[16:0] : len_span[19:3];
    assign back_late = upper_late[17];
    assign size_late = back_late ? ~{upper_late_1, len_span[2:0] + ~since_point} : {upper_late[16:0], len_span[2:0] - since_point};

    assign shift_back = shift_late ? back_late : back_now;
    assign shift_size = shift_late ? size_late : size_now;

    // Decide the sync, and whether the step adder applies the shift, behind
    // the late change's boundary
    sbd_sync_step u_sync_step (
        .shift_size   (shift_size),
        .fall_0       (fall_0),
        .point_late   (point_late),
        .point_value  (point_value),
        .hard_sync_ok (hard_sync_ok),
        .resync_ok    (resync_ok),
        .step_count   (step_count),
        .stepped      (stepped),
        .sync_before  (sync_before),
        .sync         (sync)
    );

    // Take the counts that the steps are added to
    assign base = base_late ? {lag_wrap, ahead_wrap} : {lag_minus_8, ahead_minus_8};

    // Set the counts for a phase of 0 at the edge
    assign direct_low_sum = {1'b0, sample_pt[2:0]} + {1'b0, fall_pos_0};
    assign ahead_direct = {direct_low_sum[3] ? start_upper : start_upper_less, direct_low_sum[2:0]};
    assign lag_direct = {18'h3FFFF, fall_pos_0};

    // Apply the steps at the edge. One adder serves both directions, since
    // a - s = ~(~a + s). Bits 11 to 4 are added in blocks summed for either
    // carry in, and bits 20 to 12 are taken from the base or the base plus
    // or minus 1. The block sums and the upper candidates are kept, or
    // synthesis folds the selects back into a ripple carry, which misses the
    // cycle.
    genvar r;
    genvar k;
    generate
        for (r = 0; r < 2; r = r + 1) begin : gen_step
            wire [20:0] augend;
            wire [7:0]  turn;
            wire [7:0]  low_total;
            wire [2:0]  carry;
            (* keep *) wire [8:0] upper_more;
            (* keep *) wire [8:0] upper_less;
            wire [8:0]  upper_total;

            assign augend = base[21 * r +: 21];
            assign turn = augend[11:4] ^ {8{~shift_back}};
            assign carry[0] = 1'b0;

            for (k = 0; k < 2; k = k + 1) begin : gen_block
                (* keep *) wire [4:0] sum_0;
                (* keep *) wire [4:0] sum_1;

                assign sum_0 = {1'b0, turn[4 * k +: 4]} + {1'b0, step_count[4 * k +: 4]};
                assign sum_1 = {1'b0, turn[4 * k +: 4]} + {1'b0, step_count[4 * k +: 4]} + 5'd1;
                assign low_total[4 * k +: 4] = carry[k] ? sum_1[3:0] : sum_0[3:0];
                assign carry[k + 1] = carry[k] ? sum_1[4] : sum_0[4];
            end

            assign upper_more = augend[20:12] + 9'd1;
            assign upper_less = augend[20:12] - 9'd1;
            assign upper_total = !carry[2] ? augend[20:12] : shift_back ? upper_more : upper_less;
            assign step[21 * r +: 21] = {upper_total, low_total ^ {8{~shift_back}}, augend[3:0]};
        end
    endgenerate

    // Count down the upper bits of ahead, lag and the restart count in blocks
    // too, for the same reason
    generate
        for (r = 0; r < 4; r = r + 1) begin : gen_less
            wire [17:0] minuend;
            wire [17:0] difference;
            wire [4:0]  borrow_in;
            wire [3:0]  zeros;

            if (r == 0) begin : gen_ahead
                assign minuend = ahead[20:3];
                assign ahead_upper_less = difference;
            end else if (r == 1) begin : gen_lag
                assign minuend = lag[20:3];
                assign lag_upper_less = difference;
                assign lag_zeros = zeros;
            end else if (r == 2) begin : gen_start
                assign minuend = {1'b0, sample_pt[19:3]};
                assign start_upper = difference;
            end else begin : gen_start_less
                assign minuend = start_upper;
                assign start_upper_less = difference;
            end

            assign borrow_in[0] = 1'b1;

            for (k = 0; k < 5; k = k + 1) begin : gen_block
                localparam WIDTH = (k < 4) ? 4 : 2;

                (* keep *) wire [WIDTH - 1:0] less;

                assign less = minuend[4 * k +: WIDTH] - 1'b1;
                assign difference[4 * k +: WIDTH] = borrow_in[k] ? less : minuend[4 * k +: WIDTH];

                if (k < 4) begin : gen_next
                    (* keep *) wire zero;

                    assign zero = minuend[4 * k +: WIDTH] == {WIDTH{1'b0}};
                    assign zeros[k] = zero;
                    assign borrow_in[k + 1] = &zeros[k:0];
                end
            end
        end
    endgenerate

    // Load the counts, restarting them while the slot is inactive
    assign ahead_next = !active ? {start_upper, sample_pt[2:0]} : !sync ? ahead_free : stepped ? step[20:0] : ahead_direct;
    assign lag_next = !active ? 21'd0 : !sync ? lag_free : stepped ? step[41:21] : lag_direct;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead <= 21'd0;
            lag <= 21'd0;
            base_point_n <= 4'hF;
            shift_point_n <= 4'hF;
            sync_point_n <= 4'hF;
        end else begin
            ahead <= ahead_next;
            lag <= lag_next;
            base_point_n <= ~{ahead_next[20], ahead_next[2:0]};
            shift_point_n <= ~{ahead_next[20], ahead_next[2:0]};
            sync_point_n <= ~{ahead_next[20], ahead_next[2:0]};
        end
    end

    // Pick the SPI sampling edge or the I2C clock rise
    assign clock_edge = clock_rise ? rise_0 : fall_0;
    assign clock_pos = clock_rise ? rise_pos_0 : fall_pos_0;

    // Find SPI select edges
    assign select_start = select_high ? rise_2 : fall_2;
    assign select_stop = select_high ? fall_2 : rise_2;
    assign select_start_pos = select_high ? rise_pos_2 : fall_pos_2;
    assign select_stop_pos = select_high ? fall_pos_2 : rise_pos_2;

    // Flag a word with select inactive at any sample, and an activation that
    // follows an inactive sample of its own word. The decoder leaves WAIT_IDLE
    // on the first, and only the second may start a transfer from WAIT_IDLE.
    assign select_idle = filt_2 != {8{select_high}};
    assign start_after_idle = select_start_pos != 3'd0;

    // Find I2C START and STOP with SCL high before and at the SDA edge
    assign scl_before = {filt_0[6:0], level_0};
    assign scl_high_fall = filt_0[fall_pos_1] & scl_before[fall_pos_1];
    assign scl_high_rise = filt_0[rise_pos_1] & scl_before[rise_pos_1];
    assign i2c_start = fall_1 & scl_high_fall;
    assign i2c_stop = rise_1 & scl_high_rise;

    // Select the events of the protocol and their places in the word
    assign line_start = spi ? select_start : i2c_start;
    assign line_stop = spi ? select_stop : i2c_stop;
    assign start_pos = spi ? select_start_pos : fall_pos_1;
    assign stop_pos = spi ? select_stop_pos : rise_pos_1;

    // Take an SPI bit only with select active at its sample
    // The decoder's transfer state can miss a second select edge in one word, so the level is checked here.
    assign select_at_clock = filt_2[clock_pos] == select_high;

    // Drive the decoder
    assign bit_valid = timed ? (point_here & ~sync_before) : clock_edge & (~spi | select_at_clock);
    assign bit_value = timed ? point_value : filt_1[clock_pos];
    assign bit_pos = timed ? point_pos : clock_pos;
    assign event_start = timed ? fall_0 : line_start;
    assign event_stop = ~timed & line_stop;

    // Order the events against the bit and each other. A select edge comes
    // before a clock edge at the same sample, and I2C START and STOP never
    // share a sample with an SCL rise.
    assign start_first = timed ? ~point_late : (~clock_edge | (start_pos <= clock_pos));
    assign stop_first = ~clock_edge | (stop_pos <= clock_pos);
    assign stop_before_start = stop_pos < start_pos;

endmodule
