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

    // The phase is kept as the distance from sample 0 of the word to the
    // next sample point, (SP - phase) mod N, so the sample point is found
    // without a 20-bit compare.
    reg  [19:0] distance;
    reg         near;
    reg  [19:0] lag;
    reg  [19:0] len_minus_8;
    reg  [19:0] len_minus_point;

    wire        timed;
    wire        point_here;
    wire [2:0]  point_pos;
    wire        point_value;
    wire        point_late;
    wire        edge_first;
    wire        sync_before;
    wire        sync_after;
    wire        sync;
    wire [19:0] minus_8;
    wire [19:0] wrap_8;
    wire [19:0] free_run;
    wire        free_near;
    wire [19:0] lag_minus_8;
    wire [19:0] lag_wrap_8;
    wire [19:0] lag_free;
    wire [19:0] base;
    wire [19:0] lag_base;
    wire [19:0] shift;
    wire [19:0] resync_phase;
    wire        resync_near;
    wire [19:0] resync_lag;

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
    always @(posedge clk) begin
        len_minus_8 <= bit_len - 20'd8;
        len_minus_point <= bit_len - sample_pt;
    end

    // Locate the sample point in this word
    assign point_here = near;
    assign point_pos = distance[2:0];
    assign point_value = filt_0[point_pos];
    assign point_late = point_here & (point_pos < fall_pos_0);

    // Order the first falling edge against the sample point
    assign edge_first = ~point_late;
    assign sync_before = fall_0 & edge_first & (hard_sync_ok[0] | resync_ok[0]);
    assign sync_after = fall_0 & ~edge_first & (point_value ? (hard_sync_ok[2] | resync_ok[2]) : (hard_sync_ok[1] | resync_ok[1]));
    assign sync = sync_before | sync_after;

    // Advance one word without an edge
    assign minus_8 = distance - 20'd8;
    assign wrap_8 = len_minus_8 + {17'd0, distance[2:0]};
    assign free_run = point_here ? wrap_8 : minus_8;
    assign free_near = distance[19:3] == 17'd1;

    // Keep the distance less SP alongside, so that the shift at an edge
    // is a single subtraction.
    assign lag_minus_8 = lag - 20'd8;
    assign lag_wrap_8 = lag + len_minus_8;
    assign lag_free = point_here ? lag_wrap_8 : lag_minus_8;

    // Measure the phase error at the edge
    assign base = point_late ? wrap_8 : minus_8;
    assign lag_base = point_late ? lag_wrap_8 : lag_minus_8;
    assign shift = point_late ? len_minus_point - {17'd0, fall_pos_0 - point_pos} : lag - {17'd0, fall_pos_0};

    // Apply the shift at the edge
    assign resync_phase = base - shift;
    assign resync_near = resync_phase[19:3] == 17'd0;
    assign resync_lag = lag_base - shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance <= 20'd0;
            near <= 1'b0;
            lag <= 20'd0;
        end else if (!active) begin
            distance <= sample_pt;
            near <= 1'b0;
            lag <= 20'd0;
        end else if (sync) begin
            distance <= resync_phase;
            near <= resync_near;
            lag <= resync_lag;
        end else begin
            distance <= free_run;
            near <= free_near;
            lag <= lag_free;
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
