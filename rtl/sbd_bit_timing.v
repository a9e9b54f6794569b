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
    output wire        event_first,
    output wire        select_idle
);

    localparam [1:0] SPI = 2'd2;
    localparam [1:0] I2C = 2'd3;

    // The phase is kept as the count of samples from sample 0 of the word to
    // the next sample point, (SP - phase) mod N, less 8 (ahead) and less SP
    // (lag). The sign of ahead shows a sample point in this word, and lag is
    // the shift for an edge at sample 0. Lag is also kept less 8, so that the
    // shift at any edge takes no carry chain.
    reg  [20:0] ahead;
    reg  [20:0] lag;
    reg  [20:0] lag_less;
    reg  [19:0] len_minus_8;
    reg  [19:0] len_minus_point;
    reg  [17:0] len_point_upper_less;
    wire [19:0] len_less_point;

    wire        timed;
    wire        point_here;
    wire [2:0]  point_pos;
    wire        point_value;
    wire        point_late;
    wire        edge_first;
    wire        sync_before;
    wire        sync_after;
    wire        sync;
    wire [20:0] ahead_minus_8;
    wire [20:0] ahead_wrap_8;
    wire [20:0] lag_wrap_8;
    wire [20:0] lag_less_minus_8;
    wire [20:0] lag_less_wrap_8;
    wire [20:0] ahead_free;
    wire [20:0] lag_free;
    wire [20:0] lag_less_free;
    wire [20:0] ahead_base;
    wire [20:0] lag_base;
    wire [20:0] lag_less_base;
    wire [2:0]  since_point;
    wire        borrow;
    wire        borrow_1;
    wire [17:0] upper;
    wire [16:0] upper_1;
    wire        borrow_late;
    wire        borrow_late_1;
    wire [17:0] upper_late;
    wire [16:0] upper_late_1;
    wire        back_now;
    wire        back_late;
    wire [19:0] size_now;
    wire [19:0] size_late;
    wire        shift_back;
    wire [19:0] shift_size;
    wire [20:0] ahead_turn;
    wire [20:0] lag_turn;
    wire [20:0] lag_less_turn;
    wire [20:0] ahead_step;
    wire [20:0] lag_step;
    wire [20:0] lag_less_step;
    wire [20:0] ahead_sync;
    wire [20:0] lag_sync;
    wire [20:0] lag_less_sync;

    wire        clock_edge;
    wire [2:0]  clock_pos;
    wire [7:0]  scl_before;
    wire        scl_high_fall;
    wire        scl_high_rise;
    wire        select_start;
    wire        select_stop;
    wire [2:0]  select_pos;
    wire        i2c_start;
    wire        i2c_stop;
    wire [2:0]  line_pos;
    wire        line_start;
    wire        line_stop;

    assign timed = ~protocol[1];

    // Derive the bit constants
    assign len_less_point = bit_len - sample_pt;

    always @(posedge clk) begin
        len_minus_8 <= bit_len - 20'd8;
        len_minus_point <= len_less_point;
        len_point_upper_less <= {1'b0, len_less_point[19:3]} - 18'd1;
    end

    // Locate the sample point in this word
    assign point_here = ahead[20];
    assign point_pos = ahead[2:0];
    assign point_value = filt_0[point_pos];
    assign point_late = point_here & (point_pos < fall_pos_0);

    // Order the first falling edge against the sample point
    assign edge_first = ~point_late;
    assign sync_before = fall_0 & edge_first & (hard_sync_ok[0] | resync_ok[0]);
    assign sync_after = fall_0 & ~edge_first & (point_value ? (hard_sync_ok[2] | resync_ok[2]) : (hard_sync_ok[1] | resync_ok[1]));
    assign sync = sync_before | sync_after;

    // Advance one word without an edge
    assign ahead_minus_8 = ahead - 21'd8;
    assign ahead_wrap_8 = ahead + {1'b0, len_minus_8};
    assign lag_wrap_8 = lag + {1'b0, len_minus_8};
    assign lag_less_minus_8 = lag_less - 21'd8;
    assign lag_less_wrap_8 = lag_less + {1'b0, len_minus_8};
    assign ahead_free = point_here ? ahead_wrap_8 : ahead_minus_8;
    assign lag_free = point_here ? lag_wrap_8 : lag_less;
    assign lag_less_free = point_here ? lag_less_wrap_8 : lag_less_minus_8;

    // Take the counts at the edge. After a sample point in the same word the
    // error is counted from the constant N - SP instead.
    assign ahead_base = point_late ? ahead_wrap_8 : ahead_minus_8;
    assign lag_base = point_late ? lag_wrap_8 : lag_less;
    assign lag_less_base = point_late ? lag_less_wrap_8 : lag_less_minus_8;

    // Measure the shift as a direction and a size, for an edge with no sample
    // point before it in the word and for one after a sample point. A
    // negative shift x is sized as ~(x - 1). Subtracting a sample index
    // borrows at most 8, so the upper bits come from the count or the count
    // less 8.
    assign borrow = lag[2:0] < fall_pos_0;
    assign borrow_1 = lag[2:0] <= fall_pos_0;
    assign upper = borrow ? lag_less[20:3] : lag[20:3];
    assign upper_1 = borrow_1 ? lag_less[19:3] : lag[19:3];
    assign back_now = upper[17];
    assign size_now = back_now ? ~{upper_1, lag[2:0] + ~fall_pos_0} : {upper[16:0], lag[2:0] - fall_pos_0};

    assign since_point = fall_pos_0 - point_pos;
    assign borrow_late = len_minus_point[2:0] < since_point;
    assign borrow_late_1 = len_minus_point[2:0] <= since_point;
    assign upper_late = borrow_late ? len_point_upper_less : {1'b0, len_minus_point[19:3]};
    assign upper_late_1 = borrow_late_1 ? len_point_upper_less[16:0] : len_minus_point[19:3];
    assign back_late = upper_late[17];
    assign size_late = back_late ? ~{upper_late_1, len_minus_point[2:0] + ~since_point} : {upper_late[16:0], len_minus_point[2:0] - since_point};

    assign shift_back = point_late ? back_late : back_now;
    assign shift_size = point_late ? size_late : size_now;

    // Apply the shift at the edge. One adder serves both directions, since
    // a - s = ~(~a + s).
    assign ahead_turn = ahead_base ^ {21{~shift_back}};
    assign lag_turn = lag_base ^ {21{~shift_back}};
    assign lag_less_turn = lag_less_base ^ {21{~shift_back}};
    assign ahead_step = ahead_turn + {1'b0, shift_size};
    assign lag_step = lag_turn + {1'b0, shift_size};
    assign lag_less_step = lag_less_turn + {1'b0, shift_size};
    assign ahead_sync = ahead_step ^ {21{~shift_back}};
    assign lag_sync = lag_step ^ {21{~shift_back}};
    assign lag_less_sync = lag_less_step ^ {21{~shift_back}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead <= 21'd0;
            lag <= 21'd0;
            lag_less <= 21'd0;
        end else if (!active) begin
            ahead <= {1'b0, sample_pt} - 21'd8;
            lag <= 21'd0;
            lag_less <= -21'd8;
        end else if (sync) begin
            ahead <= ahead_sync;
            lag <= lag_sync;
            lag_less <= lag_less_sync;
        end else begin
            ahead <= ahead_free;
            lag <= lag_free;
            lag_less <= lag_less_free;
        end
    end

    // Pick the SPI sampling edge or the I2C clock rise
    assign clock_edge = (protocol == I2C || spi_cpol == spi_cpha) ? rise_0 : fall_0;
    assign clock_pos = (protocol == I2C || spi_cpol == spi_cpha) ? rise_pos_0 : fall_pos_0;

    // Find SPI select edges
    assign select_start = spi_ss_high ? rise_2 : fall_2;
    assign select_stop = spi_ss_high ? fall_2 : rise_2;
    assign select_pos = select_start ? (spi_ss_high ? rise_pos_2 : fall_pos_2) : (spi_ss_high ? fall_pos_2 : rise_pos_2);
    assign select_idle = select_start ? (select_pos != 3'd0) : (filt_2 != {8{spi_ss_high}});

    // Find I2C START and STOP with SCL high before and at the SDA edge
    assign scl_before = {filt_0[6:0], level_0};
    assign scl_high_fall = filt_0[fall_pos_1] & scl_before[fall_pos_1];
    assign scl_high_rise = filt_0[rise_pos_1] & scl_before[rise_pos_1];
    assign i2c_start = fall_1 & scl_high_fall;
    assign i2c_stop = rise_1 & scl_high_rise;

    // Select the event of the protocol
    assign line_start = (protocol == SPI) ? select_start : i2c_start;
    assign line_stop = (protocol == SPI) ? select_stop : i2c_stop;
    assign line_pos = (protocol == SPI) ? select_pos : (fall_1 ? fall_pos_1 : rise_pos_1);

    // Drive the decoder
    assign bit_valid = timed ? (point_here & ~sync_before) : clock_edge;
    assign bit_value = timed ? point_value : filt_1[clock_pos];
    assign bit_pos = timed ? point_pos : clock_pos;
    assign event_start = timed ? fall_0 : line_start;
    assign event_stop = ~timed & line_stop;
    assign event_first = timed ? edge_first : (~clock_edge | (line_pos <= clock_pos));

endmodule
