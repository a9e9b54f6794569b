`timescale 1ns/1ps

// sbd top-level testbench

module sbd_tb;
  import sbd_model_pkg::*;

  localparam int LINES = 20;
  localparam int MAX_MISMATCHES = 20;

  // Plusargs
  string     test_name;
  int        seed;
  bit        revision_b;
  bit        model_revision_b;
  bit        wrong_expectation;
  bit        verbose;
  real       clk_period_ns;
  real       ring_period_ns;
  real       ring_offset_ns;

  // Clocks, resets and ports
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [159:0] sample_data;
  logic         rec_ready;
  logic         ring_din;
  logic         ring_upd;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  wire          trig_valid;
  wire  [2:0]   trig_pos;
  wire  [3:0]   trig_slot;
  wire  [31:0]  rec_data;
  wire          rec_valid;
  wire          ring_dout;
  wire  [5:0]   scan_out;

  wire          model_trig_valid;
  wire  [2:0]   model_trig_pos;
  wire  [3:0]   model_trig_slot;
  wire  [31:0]  model_rec_data;
  wire          model_rec_valid;
  wire          model_ring_dout;

  sbd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_data (sample_data),
    .trig_valid  (trig_valid),
    .trig_pos    (trig_pos),
    .trig_slot   (trig_slot),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_din    (ring_din),
    .ring_upd    (ring_upd),
    .ring_dout   (ring_dout),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (6'd0),
    .scan_out    (scan_out)
  );

  sbd_model u_model (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_data (sample_data),
    .rec_ready   (rec_ready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_din    (ring_din),
    .ring_upd    (ring_upd),
    .revision_b  (model_revision_b),
    .trig_valid  (model_trig_valid),
    .trig_pos    (model_trig_pos),
    .trig_slot   (model_trig_slot),
    .rec_data    (model_rec_data),
    .rec_valid   (model_rec_valid),
    .ring_dout   (model_ring_dout)
  );

  // Mode ports, held low through every functional run. The functional
  // constraints leave out their hold checks, so fail the run as soon as
  // either port leaves 0, between edges too.
  longint    scan_en_cycle;

  bit        test_mode_allowed;

  always @(scan_en or test_mode or posedge clk or posedge ring_clk)
    assert ((scan_en === 1'b0) && ((test_mode === 1'b0) || test_mode_allowed))
      else $error("scan_en %b, test_mode %b at %0t in a functional run", scan_en, test_mode, $realtime);

  // Pulse scan_en for one cycle on +scan_en_cycle=N, which the check above must catch
  always @(negedge clk)
    if (cycle + 1 == scan_en_cycle)
      scan_en = 1;
    else if (scan_en === 1'b1)
      scan_en = 0;

  // Pseudo-random numbers
  bit [31:0] random_state;

  // Bench state
  longint    cycle;
  int        errors;
  int        mismatches;
  bit        judge_clk;
  bit        judge_ring;
  longint    mismatch_cycles;
  int        limit_notes_allowed;

  // Stimulus per line, by absolute sample index. One CAN frame at 4200
  // samples per bit must fit.
  localparam int LINE_CAPACITY = 1 << 18;

  bit        line_samples [LINES][LINE_CAPACITY];
  longint    line_tail [LINES];
  bit        line_level [LINES];
  longint    sample_base;

  // Drive the next word
  always @(negedge clk) begin
    sample_base = 8 * (cycle + 1);
    for (int l = 0; l < LINES; l++)
      for (int s = 0; s < 8; s++)
        if (sample_base + s < line_tail[l])
          sample_data[8*l+s] = line_samples[l][int'((sample_base + s) % LINE_CAPACITY)];
        else
          sample_data[8*l+s] = line_level[l];
    sample_base += 8;
  end

  // Acceptance on the record stream
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PATTERN = 3;

  int        ready_mode;
  int        ready_percent;
  bit        ready_pattern [$];

  always @(negedge clk) begin
    bit ready;
    int length;
    int index;
    ready = 1;
    length = ready_pattern.size();
    if (ready_mode == READY_LOW)
      ready = 0;
    else if (ready_mode == READY_RANDOM)
      ready = bench::chance(ready_percent);
    else if (ready_mode == READY_PATTERN) begin
      index = int'(cycle % longint'(length));
      ready = ready_pattern[index];
    end
    rec_ready = ready;
  end

  // Port logs
  int        trig_count [SLOTS];
  int        trig_total;
  int        record_count [SLOTS][4];
  int        hit_records [SLOTS];
  int        field_records [SLOTS];
  bit [31:0] record_log [$];
  longint    trig_cycle_log [$];
  bit [2:0]  trig_pos_log [$];
  bit [3:0]  trig_slot_log [$];
  longint    model_trig_cycles [$];
  longint    model_trig_words [$];

  // Triggers that the jump-width tests expect, by cycle
  bit [3:0]  expected_slots [longint];
  bit [2:0]  expected_pos [longint];

  always @(posedge clk)
    cycle++;

  // Compare with the model in the middle of each cycle, once reset has acted
  always @(negedge clk) begin
    if (judge_clk) begin
      if ({trig_valid, trig_pos, trig_slot} !== {model_trig_valid, model_trig_pos, model_trig_slot}) begin
        mismatches++;
        mismatch_cycles++;
        $display("MISMATCH cycle %0d trigger: expected valid %0d pos %0d slot %b, got valid %b pos %b slot %b",
                 cycle + 1, model_trig_valid, model_trig_pos, model_trig_slot, trig_valid, trig_pos, trig_slot);
      end else if ((rec_valid !== model_rec_valid) || (model_rec_valid && (rec_data !== model_rec_data))) begin
        mismatches++;
        mismatch_cycles++;
        $display("MISMATCH cycle %0d record: expected valid %0d data %h, got valid %b data %h",
                 cycle + 1, model_rec_valid, model_rec_data, rec_valid, rec_data);
      end
      if (mismatches >= MAX_MISMATCHES) begin
        $display("%0d mismatches, stopping", mismatches);
        bench::finish_run();
      end

      // Triggers and latency
      if (trig_valid === 1'b1) begin
        trig_total++;
        trig_cycle_log.push_back(cycle + 1);
        trig_pos_log.push_back(trig_pos);
        trig_slot_log.push_back(trig_slot);
        if (verbose)
          $display("cycle %0d: trigger pos %0d slot %b", cycle + 1, trig_pos, trig_slot);
        for (int i = 0; i < SLOTS; i++)
          if (trig_slot[i])
            trig_count[i]++;
      end
      if (model_trig_valid === 1'b1) begin
        model_trig_cycles.push_back(cycle + 1);
        model_trig_words.push_back(u_model.trig_word);
      end

      // Records accepted at the next edge
      if ((rec_valid === 1'b1) && (rec_ready === 1'b1)) begin
        int slot;
        int kind;
        slot = int'(rec_data[31:29]);
        kind = int'(rec_data[28:27]);
        if (slot < SLOTS) begin
          record_count[slot][kind]++;
          if (kind == KIND_FIELD) begin
            field_records[slot]++;
            if (rec_data[26])
              hit_records[slot]++;
          end
        end
        record_log.push_back(rec_data);
        if (verbose)
          $display("cycle %0d: record slot %0d kind %0d hit %0d past %0d err %0d index %0d word %h", cycle + 1,
                   rec_data[31:29], rec_data[28:27], rec_data[26], rec_data[25], rec_data[24], rec_data[23:16],
                   rec_data[15:0]);
      end
    end
  end

  // Compare the ring output in the middle of each ring cycle
  always @(negedge ring_clk) begin
    if (judge_ring && (ring_dout !== model_ring_dout)) begin
      mismatches++;
      $display("MISMATCH ring cycle at %0t: ring_dout expected %0d, got %b", $time, model_ring_dout, ring_dout);
    end
  end

  // Register ring, frames in shift order from slot 0 to the global segment
  localparam int STREAM_ORDER [SEGMENTS] = '{1, 2, 4, 3, 0};

  bit        ring_task_active;
  bit        ring_last_update;
  bit [47:0] ring_status [SEGMENTS];
  bit        ring_status_fresh;
  int        ring_transfers;

  // Idle ring: no update, zeros shifted in
  always @(negedge ring_clk) begin
    if (!ring_task_active) begin
      ring_upd = 0;
      ring_din = 0;
    end
  end

  always @(posedge ring_clk)
    ring_last_update = (ring_upd === 1'b1) && (ring_rst_n === 1'b1);

  // Settings and stimulus types
  typedef struct {
    int  protocol;
    bit  rec_en;
    int  lane [3];
    int  bit_len;
    int  sample_pt;
    int  sjw;
    int  uart_bits;
    int  uart_parity;
    bit  uart_stop2;
    bit  cpol;
    bit  cpha;
    bit  ss_high;
    bit  lsb_first;
    int  spi_bits;
  } slot_setup_t;

  typedef struct {
    int        slot;
    int        index;
    bit [15:0] mask;
    bit [15:0] pattern;
  } pattern_t;

  slot_setup_t setup [SLOTS];
  pattern_t    patterns [$];

  typedef struct {
    int trig [SLOTS];
    int records [SLOTS][4];
    int hits [SLOTS];
    int fields [SLOTS];
    int total;
  } counts_t;

  typedef struct {
    int  line;
    real bit_samples;
    int  bits;
    int  parity;
    bit  stop2;
  } uart_link_t;

  localparam int UART_BAD_PARITY = 1;
  localparam int UART_BAD_STOP = 2;
  localparam int UART_BAD_FIRST_STOP = 4;

  typedef struct {
    bit        extended;
    bit [28:0] id;
    bit        rtr;
    bit [3:0]  dlc;
    bit [7:0]  data [8];
    bit [14:0] crc_flip;
    int        stuff_error;
    int        form_error;
    bit        ack;
  } can_frame_t;

  typedef struct {
    int  line;
    real bit_samples;
  } can_link_t;

  typedef struct {
    int sclk;
    int data;
    int select;
    bit cpol;
    bit cpha;
    bit ss_high;
    bit lsb_first;
    int bits;
    int half;
  } spi_link_t;

  typedef struct {
    int scl;
    int sda;
    int quarter;
  } i2c_link_t;

  // Bench steps, kept in a class so that the simulator compiles each
  // one once instead of inlining it at every call

  class bench;

    // Random numbers
    static function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function longint abs64(longint value);
      return (value < 0) ? -value : value;
    endfunction

    static function bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    // Errors and progress
    static function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle + 1, message);
    endfunction

    static function void progress(string message);
      $display("[%0t] %s: %s", $time, test_name, message);
    endfunction

    static function void check(bit condition, string message);
      if (!condition)
        fail(message);
    endfunction

    // Sample lines
    static function longint line_end(int l);
      return (line_tail[l] > sample_base) ? line_tail[l] : sample_base;
    endfunction

    static function void line_hold(int l, bit value, int samples);
      longint tail;
      tail = line_end(l);
      if (tail + samples - sample_base >= LINE_CAPACITY) begin
        fail($sformatf("line %0d: more stimulus queued than the buffer holds", l));
        return;
      end
      for (int i = 0; i < samples; i++)
        line_samples[l][int'((tail + i) % LINE_CAPACITY)] = value;
      line_tail[l] = tail + samples;
      if (samples > 0)
        line_level[l] = value;
    endfunction

    // Drop queued samples from `at` on
    static function void line_truncate(int l, longint at);
      if ((at > sample_base) && (at < line_tail[l])) begin
        line_tail[l] = at;
        line_level[l] = line_samples[l][int'((at - 1) % LINE_CAPACITY)];
      end
    endfunction

    static function void line_pad(int l, longint end_time);
      line_hold(l, line_level[l], int'(end_time - line_end(l)));
    endfunction

    static function void lines_align(int lines [$]);
      longint latest;
      latest = 0;
      foreach (lines[i])
        if (line_end(lines[i]) > latest)
          latest = line_end(lines[i]);
      foreach (lines[i])
        line_pad(lines[i], latest);
    endfunction

    static function void line_flip(int l, longint at);
      if ((at >= sample_base) && (at < line_tail[l]))
        line_samples[l][int'(at % LINE_CAPACITY)] = !line_samples[l][int'(at % LINE_CAPACITY)];
    endfunction

    static function bit line_sample(int l, longint at);
      return line_samples[l][int'(at % LINE_CAPACITY)];
    endfunction

    // Invert one sample at or after `at` that stands two samples away
    // from any edge, so that the filter removes it without moving an edge
    static function void line_glitch(int l, longint at);
      for (longint t = at; t < line_tail[l] - 2; t++) begin
        bit quiet;
        quiet = (t - 2 >= sample_base);
        for (longint k = t - 2; quiet && (k <= t + 2); k++)
          if (line_sample(l, k) != line_sample(l, t))
            quiet = 0;
        if (quiet) begin
          line_flip(l, t);
          return;
        end
      end
    endfunction

    static function bit lines_busy();
      for (int l = 0; l < LINES; l++)
        if (line_tail[l] > sample_base)
          return 1;
      return 0;
    endfunction

    // Register ring
    static function bit [47:0] frame_config(int addr, bit [31:0] value);
      return {2'd1, 6'd0, 8'(addr), value};
    endfunction

    static function bit [47:0] frame_pattern(int index, bit [15:0] mask, bit [15:0] pattern);
      return {2'd2, 6'd0, 8'(index), mask, pattern};
    endfunction

    static function void frames_clear(ref bit [47:0] frames [SEGMENTS]);
      for (int g = 0; g < SEGMENTS; g++)
        frames[g] = 48'd0;
    endfunction

    // Shift 240 bits (after `extra` leading fill bits) and pulse ring_upd.
    // The status frames read on the way are kept when the previous ring
    // cycle was an update.
    static task ring_transfer(input bit [47:0] frames [SEGMENTS], input int extra = 0);
      bit        stream_in [$];
      bit [239:0] stream_out;
      bit        fresh;
      ring_task_active = 1;
      for (int i = 0; i < extra; i++)
        stream_in.push_back(0);
      for (int k = 0; k < SEGMENTS; k++)
        for (int b = 0; b < 48; b++)
          stream_in.push_back(frames[STREAM_ORDER[k]][b]);
      fresh = 0;
      for (int i = 0; i < stream_in.size(); i++) begin
        @(negedge ring_clk);
        if ((i == 0) && verbose)
          progress($sformatf("ring transfer of %0d bits from %0t", stream_in.size(), $realtime));
        if (i == 0)
          fresh = ring_last_update;
        if (i < 240)
          stream_out[i] = ring_dout;
        ring_din = stream_in[i];
        ring_upd = 0;
      end
      @(negedge ring_clk);
      ring_din = 0;
      ring_upd = 1;
      @(posedge ring_clk);
      if (verbose)
        progress($sformatf("ring update at %0t", $realtime));
      ring_task_active = 0;
      ring_transfers++;
      for (int k = 0; k < SEGMENTS; k++)
        ring_status[STREAM_ORDER[k]] = stream_out[48*k +: 48];
      ring_status_fresh = fresh;
    endtask

    // Start a transfer now so that its update edge falls at or after `at`
    static task ring_transfer_at(input bit [47:0] frames [SEGMENTS], input realtime at);
      ring_transfer(frames, ring_fill(at));
    endtask

    // Next falling edge of ring_clk, which starts a transfer called now
    static function realtime ring_next_negedge();
      realtime first;
      realtime fall;
      fall = ring_offset_ns + ring_period_ns / 2.0;
      first = fall + ring_period_ns * ($floor(($realtime - fall) / ring_period_ns) + 1.0);
      if (first <= $realtime)
        first += ring_period_ns;
      return first;
    endfunction

    // Fill bits that put the update edge of a transfer started now at or after `at`
    static function int ring_fill(realtime at);
      int extra;
      extra = int'($ceil((at - ring_next_negedge() - 240.0 * ring_period_ns) / ring_period_ns));
      return (extra < 0) ? 0 : extra;
    endfunction

    // Update edge of a transfer that ring_transfer_at(at) would start now
    static function realtime ring_update_edge(realtime at);
      return ring_next_negedge() + ring_period_ns * real'(240 + ring_fill(at)) + ring_period_ns / 2.0;
    endfunction

    // First clk edge after a time between edges
    static function longint clk_edge_after(realtime t);
      return longint'($floor((t - clk_period_ns / 2.0) / clk_period_ns)) + 2;
    endfunction

    // Read the status frames of the last update with a no-operation transfer
    static task ring_read();
      bit [47:0] frames [SEGMENTS];
      frames_clear(frames);
      ring_transfer(frames);
    endtask

    static function void expect_status(int g, int code, string what);
      bit [47:0] frame;
      frame = ring_status[g];
      if (!ring_status_fresh) begin
        fail($sformatf("%s: status of segment %0d was not read right after an update", what, g));
        return;
      end
      if ((frame[2:0] != 3'(code)) || (frame[11:8] != 4'(g)) || (frame[47:12] != 0) || (frame[7:5] != 0))
        fail($sformatf("%s: segment %0d status frame %h, expected status %0d", what, g, frame, code));
    endfunction

    static function void expect_ready_bit(int g, bit ready, string what);
      if (ring_status[g][4] != ready)
        fail($sformatf("%s: segment %0d main_ready %0d, expected %0d", what, g, ring_status[g][4], ready));
    endfunction

    // Resets
    static function realtime clk_edge_time(longint edge_number);
      return clk_period_ns / 2.0 + real'(edge_number - 1) * clk_period_ns;
    endfunction

    static task main_reset_assert();
      @(negedge clk);
      #(clk_period_ns / 4.0);
      rst_n = 0;
      #(0.1);
      check((trig_valid === 1'b0) && (rec_valid === 1'b0), "trig_valid and rec_valid low at once in rst_n");
    endtask

    static task main_reset_release();
      @(negedge clk);
      #(clk_period_ns / 4.0);
      rst_n = 1;
    endtask

    static task ring_reset_assert();
      @(negedge ring_clk);
      #(ring_period_ns / 4.0);
      ring_rst_n = 0;
      #(0.1);
      check(ring_dout === 1'b0, "ring_dout low at once in ring_rst_n");
    endtask

    static task ring_reset_release();
      @(negedge ring_clk);
      #(ring_period_ns / 4.0);
      ring_rst_n = 1;
      repeat (3)
        @(posedge ring_clk);
    endtask

    // Reset both domains and wait for main ready
    static task reset_all();
      progress("reset");
      main_reset_assert();
      ring_reset_assert();
      repeat (4)
        @(negedge clk);
      judge_clk = 1;
      judge_ring = 1;
      ring_reset_release();
      main_reset_release();
      wait_cycles(300);
    endtask

    // Configuration
    static function bit [31:0] mode_value(slot_setup_t s);
      bit [31:0] value;
      value = 0;
      value[1:0] = 2'(s.protocol);
      value[2] = s.rec_en;
      value[7:4] = 4'(s.uart_bits);
      value[9:8] = 2'(s.uart_parity);
      value[10] = s.uart_stop2;
      value[12] = s.cpol;
      value[13] = s.cpha;
      value[14] = s.ss_high;
      value[15] = s.lsb_first;
      value[20:16] = 5'(s.spi_bits);
      return value;
    endfunction

    static function bit [31:0] lanes_value(slot_setup_t s);
      return {11'd0, 5'(s.lane[2]), 3'd0, 5'(s.lane[1]), 3'd0, 5'(s.lane[0])};
    endfunction

    static function slot_setup_t uart_setup(int line, int n, int sp, int bits, int parity, bit stop2);
      slot_setup_t s;
      s = '{default: 0};
      s.protocol = PROTOCOL_UART;
      s.rec_en = 1;
      s.lane = '{line, 0, 0};
      s.bit_len = n;
      s.sample_pt = sp;
      s.uart_bits = bits;
      s.uart_parity = parity;
      s.uart_stop2 = stop2;
      return s;
    endfunction

    static function slot_setup_t can_setup(int line, int n, int sp, int sjw_value);
      slot_setup_t s;
      s = '{default: 0};
      s.protocol = PROTOCOL_CAN;
      s.rec_en = 1;
      s.lane = '{line, 0, 0};
      s.bit_len = n;
      s.sample_pt = sp;
      s.sjw = sjw_value;
      return s;
    endfunction

    static function slot_setup_t spi_setup(int sclk, int data, int select, bit cpol, bit cpha,
                                              bit ss_high, bit lsb_first, int bits);
      slot_setup_t s;
      s = '{default: 0};
      s.protocol = PROTOCOL_SPI;
      s.rec_en = 1;
      s.lane = '{sclk, data, select};
      s.cpol = cpol;
      s.cpha = cpha;
      s.ss_high = ss_high;
      s.lsb_first = lsb_first;
      s.spi_bits = bits;
      return s;
    endfunction

    static function slot_setup_t i2c_setup(int scl, int sda);
      slot_setup_t s;
      s = '{default: 0};
      s.protocol = PROTOCOL_I2C;
      s.rec_en = 1;
      s.lane = '{scl, sda, 0};
      return s;
    endfunction

    static function void add_pattern(int slot, int index, bit [15:0] mask, bit [15:0] pattern);
      pattern_t p;
      p.slot = slot;
      p.index = index;
      p.mask = mask;
      p.pattern = pattern;
      patterns.push_back(p);
    endfunction

    // Check the statuses of the transfer before this one
    static function void expect_pending(bit [47:0] previous [SEGMENTS], string what);
      if (!ring_status_fresh)
        return;
      for (int g = 0; g < SEGMENTS; g++)
        if ((previous[g][47:46] == 1) || (previous[g][47:46] == 2))
          expect_status(g, STATUS_PENDING, what);
    endfunction

    static task transfer_checked(input bit [47:0] frames [SEGMENTS], ref bit [47:0] previous [SEGMENTS], input string what);
      ring_transfer(frames);
      expect_pending(previous, what);
      previous = frames;
    endtask

    // Load the registers of the slots in `slots`, the global registers, the
    // queued patterns, and finally the enables
    static task configure(input bit [3:0] slots, input bit [3:0] mask_value, input int holdoff_value,
                             input bit [3:0] enables);
      bit [47:0] frames [SEGMENTS];
      bit [47:0] previous [SEGMENTS];
      int rounds;
      int taken [SLOTS];
      bit any_sjw;
      progress($sformatf("configure slots %b, enable %b", slots, enables));
      frames_clear(previous);

      frames_clear(frames);
      frames[0] = frame_config(0, 32'(mask_value));
      for (int i = 0; i < SLOTS; i++)
        if (slots[i])
          frames[i+1] = frame_config(1, mode_value(setup[i]));
      transfer_checked(frames, previous, "MODE");

      frames_clear(frames);
      frames[0] = frame_config(1, 32'(holdoff_value));
      for (int i = 0; i < SLOTS; i++)
        if (slots[i])
          frames[i+1] = frame_config(2, lanes_value(setup[i]));
      transfer_checked(frames, previous, "LANES");

      any_sjw = 0;
      for (int i = 0; i < SLOTS; i++)
        if (slots[i] && ((setup[i].protocol == PROTOCOL_UART) || (setup[i].protocol == PROTOCOL_CAN))) begin
          any_sjw = 1;
        end
      if (any_sjw) begin
        frames_clear(frames);
        for (int i = 0; i < SLOTS; i++)
          if (slots[i])
            frames[i+1] = frame_config(3, 32'(setup[i].bit_len));
        transfer_checked(frames, previous, "BIT_LEN");

        frames_clear(frames);
        for (int i = 0; i < SLOTS; i++)
          if (slots[i])
            frames[i+1] = frame_config(4, 32'(setup[i].sample_pt));
        transfer_checked(frames, previous, "SAMPLE_PT");

        frames_clear(frames);
        for (int i = 0; i < SLOTS; i++)
          if (slots[i])
            frames[i+1] = frame_config(5, 32'(setup[i].sjw));
        transfer_checked(frames, previous, "SJW");
      end

      // Patterns, one per slot and transfer
      rounds = 0;
      for (int i = 0; i < SLOTS; i++)
        taken[i] = 0;
      foreach (patterns[k])
        if ((taken[patterns[k].slot] + 1) > rounds)
          rounds = ++taken[patterns[k].slot];
        else
          taken[patterns[k].slot]++;
      for (int r = 0; r < rounds; r++) begin
        frames_clear(frames);
        for (int i = 0; i < SLOTS; i++) begin
          int seen;
          seen = 0;
          foreach (patterns[k]) begin
            if (patterns[k].slot == i) begin
              if (seen == r)
                frames[i+1] = frame_pattern(patterns[k].index, patterns[k].mask, patterns[k].pattern);
              seen++;
            end
          end
        end
        transfer_checked(frames, previous, "pattern");
      end
      patterns.delete();

      frames_clear(frames);
      for (int i = 0; i < SLOTS; i++)
        if (slots[i])
          frames[i+1] = frame_config(0, 32'(enables[i]));
      transfer_checked(frames, previous, "ENABLE");
      wait_cycles(20);
    endtask

    // One register write per listed slot, then the final outcome read back
    static task write_and_read(input bit [47:0] frames [SEGMENTS], output bit [47:0] first [SEGMENTS]);
      ring_transfer(frames);
      ring_read();
      first = ring_status;
      ring_read();
    endtask

    // Waiting
    static task wait_cycles(int n);
      repeat (n)
        @(negedge clk);
    endtask

    static task wait_until_cycle(longint target);
      while (cycle + 1 < target)
        @(negedge clk);
    endtask

    // Let the lines run dry, then let triggers and records come out
    static task wait_traffic_done(int limit_cycles = 200000);
      int waited;
      waited = 0;
      while (lines_busy() && (waited < limit_cycles)) begin
        @(negedge clk);
        waited++;
      end
      check(!lines_busy(), "traffic did not finish in time");
      wait_cycles(40);
    endtask

    static task wait_records_drained(int limit_cycles = 20000);
      int waited;
      bit empty;
      waited = 0;
      empty = 0;
      while (!empty && (waited < limit_cycles)) begin
        empty = (u_model.out_queue.size() == 0) && (u_model.flight_data.size() == 0);
        for (int i = 0; i < SLOTS; i++)
          if ((u_model.buffer[i].size() > 0) || u_model.lost_pending[i])
            empty = 0;
        @(negedge clk);
        waited++;
      end
      check(empty, "records not drained in time");
      wait_cycles(10);
    endtask

    // Counters for per-phase checks
    static function counts_t counts_now();
      counts_t c;
      for (int i = 0; i < SLOTS; i++) begin
        c.trig[i] = trig_count[i];
        c.hits[i] = hit_records[i];
        c.fields[i] = field_records[i];
        for (int k = 0; k < 4; k++)
          c.records[i][k] = record_count[i][k];
      end
      c.total = trig_total;
      return c;
    endfunction

    static function counts_t counts_since(counts_t earlier);
      counts_t c;
      c = counts_now();
      for (int i = 0; i < SLOTS; i++) begin
        c.trig[i] -= earlier.trig[i];
        c.hits[i] -= earlier.hits[i];
        c.fields[i] -= earlier.fields[i];
        for (int k = 0; k < 4; k++)
          c.records[i][k] -= earlier.records[i][k];
      end
      c.total -= earlier.total;
      return c;
    endfunction

    static function void show_counts(string what, counts_t c);
      for (int i = 0; i < SLOTS; i++)
        progress($sformatf("%s slot %0d: %0d triggers, %0d fields (%0d hit), %0d END, %0d ERROR, %0d LOST",
                           what, i, c.trig[i], c.fields[i], c.hits[i], c.records[i][KIND_END],
                           c.records[i][KIND_ERROR], c.records[i][KIND_LOST]));
    endfunction

    // Records of one slot taken from the stream since `first`, as a list of
    // kinds with the END counts
    static function string slot_records(int slot, int first);
      string text;
      text = "";
      for (int k = first; k < record_log.size(); k++) begin
        if (record_log[k][31:29] != 3'(slot))
          continue;
        case (int'(record_log[k][28:27]))
          KIND_FIELD: text = {text, " FIELD"};
          KIND_END: text = {text, $sformatf(" END %0d", record_log[k][15:0])};
          KIND_ERROR: text = {text, " ERROR"};
          default: text = {text, $sformatf(" LOST %0d", record_log[k][15:0])};
        endcase
      end
      return (text == "") ? "none" : text.substr(1, text.len() - 1);
    endfunction

    // Index and word of each FIELD record of one slot since `first`
    static function string slot_fields(int slot, int first);
      string text;
      text = "";
      for (int k = first; k < record_log.size(); k++)
        if ((record_log[k][31:29] == 3'(slot)) && (int'(record_log[k][28:27]) == KIND_FIELD))
          text = {text, $sformatf(", index %0d word %h", record_log[k][23:16], record_log[k][15:0])};
      return (text == "") ? "none" : text.substr(2, text.len() - 1);
    endfunction

    // Triggers seen at the ports from cycle `first` to cycle `last`
    static function int triggers_between(longint first, longint last);
      int count;
      count = 0;
      foreach (trig_cycle_log[k])
        if ((trig_cycle_log[k] >= first) && (trig_cycle_log[k] <= last))
          count++;
      return count;
    endfunction

    // UART transmitter
    static function int uart_length(uart_link_t u);
      return 1 + u.bits + ((u.parity != 0) ? 1 : 0) + (u.stop2 ? 2 : 1);
    endfunction

    // Append one character and return the time of its start edge
    static function longint uart_char(uart_link_t u, int data, int flags = 0, int last_stop_samples = 0);
      bit     frame [$];
      bit     parity;
      longint start;
      int     stops;
      frame.push_back(0);
      parity = 0;
      for (int i = 0; i < u.bits; i++) begin
        frame.push_back(data[i]);
        parity ^= data[i];
      end
      if (u.parity != 0) begin
        if (u.parity >= 2)
          parity = !parity;
        if ((flags & UART_BAD_PARITY) != 0)
          parity = !parity;
        frame.push_back(parity);
      end
      stops = u.stop2 ? 2 : 1;
      for (int k = 0; k < stops; k++)
        frame.push_back(!((((flags & UART_BAD_STOP) != 0) && (k == stops - 1)) ||
                          (((flags & UART_BAD_FIRST_STOP) != 0) && (k == 0))));
      start = line_end(u.line);
      for (int k = 0; k < frame.size(); k++) begin
        int from;
        int to;
        from = int'(real'(k) * u.bit_samples);
        to = int'(real'(k + 1) * u.bit_samples);
        if ((k == frame.size() - 1) && (last_stop_samples > 0))
          to = from + last_stop_samples;
        line_hold(u.line, frame[k], to - from);
      end
      return start;
    endfunction

    static function void uart_idle(uart_link_t u, real bits);
      line_hold(u.line, 1, int'(bits * u.bit_samples));
    endfunction

    // Random bursts up to `end_time`; `favourites` are sent often
    static function void uart_traffic(uart_link_t u, longint end_time, int favourites [$], int glitch_percent = 0);
      while (line_end(u.line) < end_time) begin
        int burst;
        burst = random_range(1, 6);
        for (int b = 0; b < burst; b++) begin
          int data;
          longint start;
          if ((favourites.size() > 0) && chance(40))
            data = favourites[random_range(0, favourites.size() - 1)];
          else
            data = int'(random32() & ((1 << u.bits) - 1));
          start = uart_char(u, data);
          if (chance(glitch_percent))
            line_glitch(u.line, start + random_range(2, int'(u.bit_samples * 8.0)));
          if (chance(50))
            uart_idle(u, real'(random_range(0, 2)));
        end
        uart_idle(u, real'(uart_length(u) + random_range(1, 6)));
      end
    endfunction

    // CAN transmitter
    static function can_frame_t can_frame(bit extended, int id, bit rtr, int dlc);
      can_frame_t f;
      f = '{default: 0};
      f.extended = extended;
      f.id = 29'(id);
      f.rtr = rtr;
      f.dlc = 4'(dlc);
      for (int i = 0; i < 8; i++)
        f.data[i] = 8'(random32());
      f.ack = 0;
      return f;
    endfunction

    static function can_frame_t can_random_frame();
      can_frame_t f;
      f = can_frame(chance(30), chance(50) ? 32'h123 : int'(random32() & 32'h1FFFFFFF), chance(10), random_range(0, 9));
      if (!f.extended)
        f.id = f.id & 29'h7FF;
      return f;
    endfunction

    // Stuffed bit stream from SOF to the end of frame
    static function void can_bits(can_frame_t f, ref bit stream [$]);
      bit        raw [$];
      bit [14:0] crc;
      int        bytes;
      bit        run_value;
      int        run_len;
      int        stuff_count;
      raw.push_back(0);
      if (!f.extended) begin
        for (int i = 10; i >= 0; i--)
          raw.push_back(f.id[i]);
        raw.push_back(f.rtr);
        raw.push_back(0);
        raw.push_back(0);
      end else begin
        for (int i = 28; i >= 18; i--)
          raw.push_back(f.id[i]);
        raw.push_back(1);
        raw.push_back(1);
        for (int i = 17; i >= 0; i--)
          raw.push_back(f.id[i]);
        raw.push_back(f.rtr);
        raw.push_back(0);
        raw.push_back(0);
      end
      for (int i = 3; i >= 0; i--)
        raw.push_back(f.dlc[i]);
      bytes = f.rtr ? 0 : ((f.dlc > 8) ? 8 : int'(f.dlc));
      for (int b = 0; b < bytes; b++)
        for (int i = 7; i >= 0; i--)
          raw.push_back(f.data[b][i]);
      crc = 0;
      foreach (raw[k])
        crc = crc15_step(crc, raw[k]);
      crc ^= f.crc_flip;
      for (int i = 14; i >= 0; i--)
        raw.push_back(crc[i]);

      // Stuff from SOF to the last CRC bit
      stream.delete();
      run_value = 0;
      run_len = 0;
      stuff_count = 0;
      foreach (raw[k]) begin
        stream.push_back(raw[k]);
        if (raw[k] == run_value) begin
          run_len++;
        end else begin
          run_value = raw[k];
          run_len = 1;
        end
        if (run_len == 5) begin
          bit stuff;
          stuff_count++;
          stuff = !run_value;
          if (stuff_count == f.stuff_error)
            stuff = run_value;
          stream.push_back(stuff);
          run_value = stuff;
          run_len = 1;
        end
      end

      // Delimiters and end of frame
      stream.push_back(f.form_error != 1);
      stream.push_back(f.ack);
      stream.push_back(f.form_error != 2);
      for (int i = 0; i < 7; i++)
        stream.push_back(f.form_error != (3 + i));
    endfunction

    // Send a stuffed stream; bit `adjust_bit` is made `adjust` samples longer
    static function longint can_send(can_link_t c, bit stream [$], int adjust_bit = -1, int adjust = 0,
                                        real drift_samples = 0.0);
      longint start;
      int offset;
      real bit_samples;
      bit_samples = (drift_samples != 0.0) ? drift_samples : c.bit_samples;
      start = line_end(c.line);
      offset = 0;
      for (int k = 0; k < stream.size(); k++) begin
        int from;
        int to;
        from = int'(real'(k) * bit_samples) + offset;
        if (k == adjust_bit)
          offset += adjust;
        to = int'(real'(k + 1) * bit_samples) + offset;
        line_hold(c.line, stream[k], to - from);
      end
      return start;
    endfunction

    static function void can_idle(can_link_t c, int bits);
      line_hold(c.line, 1, int'(real'(bits) * c.bit_samples));
    endfunction

    // Error flag and delimiter after a frame with an error
    static function void can_error_flag(can_link_t c);
      line_hold(c.line, 0, int'(6.0 * c.bit_samples));
      can_idle(c, 14);
    endfunction

    static function bit can_has_error(can_frame_t f);
      return (f.crc_flip != 0) || (f.stuff_error != 0) || (f.form_error != 0);
    endfunction

    static function void can_traffic(can_link_t c, longint end_time, int error_percent = 0);
      while (line_end(c.line) < end_time) begin
        can_frame_t f;
        bit stream [$];
        f = can_random_frame();
        if (chance(error_percent)) begin
          case (random_range(0, 2))
            0: f.crc_flip = 15'(1 << random_range(0, 14));
            1: f.stuff_error = 1;
            default: f.form_error = random_range(1, 9);
          endcase
        end
        can_bits(f, stream);
        void'(can_send(c, stream));
        if (can_has_error(f))
          can_error_flag(c);
        else
          can_idle(c, random_range(3, 8));
      end
    endfunction

    // SPI transmitter
    static function void spi_hold(spi_link_t p, bit sclk, bit data, bit selected, int samples);
      line_hold(p.sclk, sclk, samples);
      line_hold(p.data, data, samples);
      line_hold(p.select, selected ? p.ss_high : !p.ss_high, samples);
    endfunction

    static function void spi_align(spi_link_t p);
      lines_align('{p.sclk, p.data, p.select});
    endfunction

    static function bit spi_bit_of(spi_link_t p, int word, int k);
      return p.lsb_first ? word[k] : word[p.bits - 1 - k];
    endfunction

    // One transfer: select, `lead` samples, the words, `tail` samples, deselect
    static function void spi_transfer(spi_link_t p, int words [$], int lead = 12, int tail = 12, int cut_bits = 0);
      bit data;
      int total;
      spi_align(p);
      data = line_level[p.data];
      if (!p.cpha)
        data = (words.size() > 0) ? spi_bit_of(p, words[0], 0) : data;
      spi_hold(p, p.cpol, data, 1, lead);
      total = words.size() * p.bits - cut_bits;
      for (int n = 0; n < total; n++) begin
        int word;
        int k;
        word = words[n / p.bits];
        k = n % p.bits;
        if (!p.cpha) begin
          spi_hold(p, !p.cpol, data, 1, p.half);
          if (n + 1 < total)
            data = spi_bit_of(p, words[(n + 1) / p.bits], (n + 1) % p.bits);
          spi_hold(p, p.cpol, data, 1, p.half);
        end else begin
          data = spi_bit_of(p, word, k);
          spi_hold(p, !p.cpol, data, 1, p.half);
          spi_hold(p, p.cpol, data, 1, p.half);
        end
      end
      spi_hold(p, p.cpol, data, 1, tail);
      spi_hold(p, p.cpol, data, 0, 1);
    endfunction

    static function void spi_gap(spi_link_t p, int samples);
      spi_align(p);
      spi_hold(p, p.cpol, line_level[p.data], 0, samples);
    endfunction

    static function void spi_traffic(spi_link_t p, longint end_time, int favourites [$]);
      while (line_end(p.sclk) < end_time) begin
        int words [$];
        int count;
        count = random_range(1, 6);
        for (int w = 0; w < count; w++)
          if ((favourites.size() > 0) && chance(40))
            words.push_back(favourites[random_range(0, favourites.size() - 1)]);
          else
            words.push_back(int'(random32() & ((1 << p.bits) - 1)));
        spi_transfer(p, words, random_range(8, 20), random_range(8, 20));
        spi_gap(p, random_range(16, 48));
      end
    endfunction

    // Sampling edge of SCLK at sample `at` after the filter, for clock
    // phase 0, with the data bit set up 4 samples ahead
    static function void spi_clock_edge(spi_link_t p, longint at, bit value);
      line_pad(p.sclk, at - 1);
      line_hold(p.sclk, !p.cpol, 8);
      line_hold(p.sclk, p.cpol, 8);
      line_pad(p.data, at - 5);
      line_hold(p.data, value, 8);
    endfunction

    // Select active for the first two samples of the word at `at` on an
    // idle bus, so that the filtered select is active at samples 1 and 2.
    // A sampling edge falls at sample `clock_at` of that word unless it is
    // negative.
    static function void spi_select_pulse(spi_link_t p, longint at, int clock_at);
      line_pad(p.select, at);
      line_hold(p.select, p.ss_high, 2);
      line_hold(p.select, !p.ss_high, 64);
      if (clock_at >= 0)
        spi_clock_edge(p, at + clock_at, 1);
      spi_align(p);
    endfunction

    // Select inactive for the first two samples of the word at `at`, between
    // a transfer of `first` and one of `second`, so that the filtered select
    // falls inactive at sample 1 and active again at sample 3. A sampling
    // edge falls at sample `clock_at` of that word unless it is negative.
    static function void spi_select_gap(spi_link_t p, longint at, int clock_at, int first, int second [2]);
      longint first_edge;
      first_edge = at - 24 - 16 * (p.bits - 1);

      // Send the first word
      line_pad(p.select, first_edge - 16);
      line_hold(p.select, p.ss_high, 1);
      for (int k = 0; k < p.bits; k++)
        spi_clock_edge(p, first_edge + 16 * k, spi_bit_of(p, first, k));

      // Drop select for two samples
      if (clock_at >= 0)
        spi_clock_edge(p, at + clock_at, 1);
      line_pad(p.select, at);
      line_hold(p.select, !p.ss_high, 2);
      line_hold(p.select, p.ss_high, 1);

      // Send two words and deselect
      for (int k = 0; k < 2 * p.bits; k++)
        spi_clock_edge(p, at + 48 + 16 * k, spi_bit_of(p, second[k / p.bits], k % p.bits));
      line_pad(p.select, at + 48 + 32 * p.bits);
      line_hold(p.select, !p.ss_high, 64);
      spi_align(p);
    endfunction

    // Select inactive for the first two samples of the word at `at`, active
    // for the next two and inactive from sample 4 on, one bit after a whole
    // word `first`. After the filter select goes inactive at sample 1 and
    // active at sample 3, and it goes inactive again at sample 5, which the
    // decoder does not see because it is the word's second such edge. One
    // word and one bit more of sampling edges follow with select inactive.
    static function void spi_select_recheck(spi_link_t p, longint at, int first);
      longint first_edge;
      first_edge = at - 24 - 16 * p.bits;

      // Send a word and one bit more
      line_pad(p.select, first_edge - 16);
      line_hold(p.select, p.ss_high, 1);
      for (int k = 0; k <= p.bits; k++)
        spi_clock_edge(p, first_edge + 16 * k, spi_bit_of(p, first, k % p.bits));

      // Drop select for two samples, raise it for two, drop it again
      line_pad(p.select, at);
      line_hold(p.select, !p.ss_high, 2);
      line_hold(p.select, p.ss_high, 2);
      line_hold(p.select, !p.ss_high, 1);

      // Clock with select inactive
      for (int k = 0; k <= p.bits; k++)
        spi_clock_edge(p, at + 16 + 16 * k, 1);
      spi_align(p);
    endfunction

    // A whole word `first`, then select inactive at samples 0 and 1 of the
    // word at `at`, active at 2 and 3 and inactive from 4 on, with a
    // sampling edge of SCLK at sample 2 and the data lane at 1. After the
    // filter the decoder sees the end at sample 1, a start and a bit at
    // sample 3, but not the end at sample 5, so the new transfer keeps that
    // bit. Select goes active again at sample 0 of the fifth word after,
    // and the word `second` follows from the seventh.
    static function void spi_select_restart(spi_link_t p, longint at, int first, int second);
      longint first_edge;
      longint second_edge;
      first_edge = at - 24 - 16 * (p.bits - 1);
      second_edge = at + 8 * 7 + 3;

      // Send the first word
      line_pad(p.select, first_edge - 16);
      line_hold(p.select, p.ss_high, 1);
      for (int k = 0; k < p.bits; k++)
        spi_clock_edge(p, first_edge + 16 * k, spi_bit_of(p, first, k));

      // Drop select for two samples, raise it for two with a bit, drop it again
      spi_clock_edge(p, at + 3, 1);
      line_pad(p.select, at);
      line_hold(p.select, !p.ss_high, 2);
      line_hold(p.select, p.ss_high, 2);
      line_hold(p.select, !p.ss_high, 1);

      // Select again, send the second word and deselect
      line_pad(p.select, at + 40);
      line_hold(p.select, p.ss_high, 1);
      for (int k = 0; k < p.bits; k++)
        spi_clock_edge(p, second_edge + 16 * k, spi_bit_of(p, second, k));
      line_pad(p.select, second_edge + 16 * (p.bits - 1) + 12);
      line_hold(p.select, !p.ss_high, 64);
      spi_align(p);
    endfunction

    // Select active at samples 0, 1 and 7 of every word from `first` to
    // `last`, with SCLK and the data lane idle. After the filter select is
    // active at samples 0 to 2 of every word after `first`, so each of them
    // has an activation at sample 0 and a deactivation at sample 3.
    static function void spi_short_selects(spi_link_t p, longint first, longint last);
      // Idle the bus up to the first word
      spi_align(p);
      spi_hold(p, p.cpol, 0, 0, int'(8 * first - line_end(p.sclk)));

      // Queue the short select levels
      for (longint w = first; w <= last; w++) begin
        spi_hold(p, p.cpol, 0, 1, 2);
        spi_hold(p, p.cpol, 0, 0, 5);
        spi_hold(p, p.cpol, 0, 1, 1);
      end
    endfunction

    // I2C transmitter
    static function void i2c_hold(i2c_link_t p, bit scl, bit sda, int samples);
      line_hold(p.scl, scl, samples);
      line_hold(p.sda, sda, samples);
    endfunction

    static function void i2c_align(i2c_link_t p);
      lines_align('{p.scl, p.sda});
    endfunction

    // START from an idle bus, or a repeated START after a bit
    static function void i2c_start(i2c_link_t p);
      i2c_align(p);
      if (line_level[p.scl]) begin
        i2c_hold(p, 1, 1, 2 * p.quarter);
      end else begin
        i2c_hold(p, 0, line_level[p.sda], 2);
        i2c_hold(p, 0, 1, 2 * p.quarter - 2);
        i2c_hold(p, 1, 1, p.quarter);
      end
      i2c_hold(p, 1, 0, p.quarter);
      i2c_hold(p, 0, 0, 2);
    endfunction

    // One bit: SCL low with SDA changed after the fall, then SCL high
    static function longint i2c_bit(i2c_link_t p, bit value, int extra_low = 0);
      longint rise;
      i2c_hold(p, 0, line_level[p.sda], 2);
      i2c_hold(p, 0, value, 2 * p.quarter - 2 + extra_low);
      rise = line_end(p.scl);
      i2c_hold(p, 1, value, 2 * p.quarter);
      return rise;
    endfunction

    static function void i2c_byte(i2c_link_t p, int value, bit ack);
      for (int i = 7; i >= 0; i--)
        void'(i2c_bit(p, value[i]));
      void'(i2c_bit(p, ack));
    endfunction

    static function void i2c_stop(i2c_link_t p);
      i2c_hold(p, 0, line_level[p.sda], 2);
      i2c_hold(p, 0, 0, 2 * p.quarter - 2);
      i2c_hold(p, 1, 0, p.quarter);
      i2c_hold(p, 1, 1, 2 * p.quarter);
    endfunction

    static function void i2c_transaction(i2c_link_t p, int address, int data [$], bit stop = 1);
      i2c_start(p);
      i2c_byte(p, address, 0);
      foreach (data[k])
        i2c_byte(p, data[k], (k == data.size() - 1) ? 1'b1 : 1'b0);
      if (stop)
        i2c_stop(p);
    endfunction

    // Repeated START `delay` + 2 samples after the ninth bit's SCL rise, then a STOP 8 samples later. The word
    // of the START gives a FIELD and an END, the next word the STOP's END.
    static function void i2c_restart_stop(i2c_link_t p, int delay);
      longint rise;
      longint t;
      i2c_start(p);
      i2c_byte(p, 8'hA0, 0);
      for (int b = 7; b >= 0; b--)
        void'(i2c_bit(p, 8'h5A >> b));
      i2c_align(p);
      t = line_end(p.scl);
      rise = i2c_bit(p, 1, int'((8 + delay - ((t + 1 + 2 * p.quarter) % 8)) % 8));
      line_truncate(p.scl, rise);
      line_truncate(p.sda, rise);
      i2c_hold(p, 1, 1, 2 + delay);
      i2c_hold(p, 1, 0, 8);
      i2c_hold(p, 1, 1, 16);
      i2c_idle(p, 24);
    endfunction

    static function void i2c_idle(i2c_link_t p, int samples);
      i2c_align(p);
      i2c_hold(p, 1, 1, samples);
    endfunction

    // One byte, then its ninth bit at sample 0, a repeated START at sample 1 and a STOP at sample 3 of one word,
    // then a START and a STOP in the next word. The first word gives a FIELD and two END records, and the next
    // word an END from WAIT_START.
    static function void i2c_ninth_restart_stop(i2c_link_t p);
      longint at;
      i2c_start(p);
      for (int b = 7; b >= 0; b--)
        void'(i2c_bit(p, 8'h5B >> b));
      i2c_align(p);
      at = (line_end(p.scl) + 18) / 8 * 8;
      i2c_sda_pulse(p, at, 0);
      i2c_sda_pulse(p, at + 8, -1);
      i2c_idle(p, 24);
    endfunction

    // SDA low for the first two samples of the word at `at` on an idle bus,
    // so that the filtered SDA falls at sample 1 and rises at sample 3. SCL
    // stays high, or rises at sample `scl_rise` of that word after 10
    // samples low unless that is negative.
    static function void i2c_sda_pulse(i2c_link_t p, longint at, int scl_rise);
      if (scl_rise >= 0) begin
        line_pad(p.scl, at + scl_rise - 11);
        line_hold(p.scl, 0, 10);
        line_hold(p.scl, 1, 1);
      end
      line_pad(p.sda, at);
      line_hold(p.sda, 0, 2);
      line_hold(p.sda, 1, 1);
      i2c_align(p);
    endfunction

    // SDA low for the first five samples of the word at `at` and SCL low at
    // samples 1 and 2, so that after the filter a START at sample 1, a bit
    // at sample 4 and a STOP at sample 6 share the word
    static function void i2c_start_bit_stop(i2c_link_t p, longint at);
      line_pad(p.scl, at + 1);
      line_hold(p.scl, 0, 2);
      line_hold(p.scl, 1, 1);
      line_pad(p.sda, at);
      line_hold(p.sda, 0, 5);
      line_hold(p.sda, 1, 1);
      i2c_align(p);
    endfunction

    static function void i2c_traffic(i2c_link_t p, longint end_time, int favourites [$]);
      while (line_end(p.scl) < end_time) begin
        int data [$];
        int address;
        address = chance(50) ? 8'hA0 : int'(random32() & 8'hFF);
        for (int k = random_range(0, 4); k > 0; k--)
          data.push_back(((favourites.size() > 0) && chance(40)) ? favourites[random_range(0, favourites.size() - 1)]
                                                                 : int'(random32() & 8'hFF));
        i2c_transaction(p, address, data, chance(75));
        if (line_level[p.sda] == 1)
          i2c_idle(p, random_range(8, 40));
      end
      if (!line_level[p.scl] || !line_level[p.sda]) begin
        i2c_stop(p);
        i2c_idle(p, 16);
      end
    endfunction

    // Activity on lines that no slot decodes
    static function void noise_traffic(int lines [$], longint end_time);
      foreach (lines[k]) begin
        while (line_end(lines[k]) < end_time)
          line_hold(lines[k], chance(50), random_range(4, 120));
      end
    endfunction

    // Sustained workload on all four protocols, one slot each, with short
    // stalls on the stream. It gives the throughput and latency figures and
    // the activity for power.
    static task test_workload();
      uart_link_t u;
      can_link_t  c;
      spi_link_t  p;
      i2c_link_t  q;
      longint     start_cycle;
      longint     end_cycle;
      longint     end_time;
      counts_t    base;
      counts_t    got;
      real        words_per_cycle;
      int         latency_max;
      int         latency_min;
      int         latency_count;

      reset_all();
      setup[0] = uart_setup(0, 16, 8, 8, 0, 0);
      setup[1] = can_setup(1, 16, 10, 2);
      setup[2] = spi_setup(2, 3, 4, 0, 0, 0, 0, 8);
      setup[3] = i2c_setup(5, 6);
      add_pattern(0, 0, 16'h01F0, 16'h0040);
      add_pattern(0, 2, 16'hFFFF, 16'h0055);
      add_pattern(1, 0, 16'h1FFF, 16'(32'h123 << 2));
      add_pattern(1, 2, 16'h00FF, 16'h00A5);
      add_pattern(2, 0, 16'h00F0, 16'h0030);
      add_pattern(2, 1, 16'h00FF, 16'h00A5);
      add_pattern(3, 0, 16'h01FF, 16'h00A0);
      add_pattern(3, 1, 16'h00FF, 16'h003C);
      configure(4'b1111, 4'b1111, 0, 4'b1111);
      ready_mode = READY_RANDOM;
      ready_percent = 90;

      u = '{0, 16.0, 8, 0, 0};
      c = '{1, 16.0};
      p = '{2, 3, 4, 0, 0, 0, 0, 8, 8};
      q = '{5, 6, 4};
      uart_idle(u, 12.0);
      can_idle(c, 12);
      spi_gap(p, 16);
      i2c_idle(q, 16);
      end_time = sample_base + 8 * 4000;
      uart_traffic(u, end_time, '{8'h41, 8'h4F, 8'h55}, 5);
      can_traffic(c, end_time);
      spi_traffic(p, end_time, '{8'h35, 8'hA5});
      i2c_traffic(q, end_time, '{8'h3C});
      noise_traffic('{7, 13, 14, 15, 16, 17, 18, 19}, end_time);

      start_cycle = cycle + 1;
      mismatch_cycles = 0;
      base = counts_now();
      progress("traffic running");
      wait_traffic_done();
      end_cycle = cycle + 1;
      wait_records_drained();
      got = counts_since(base);
      show_counts("workload", got);
      for (int i = 0; i < SLOTS; i++) begin
        check(got.trig[i] > 0, $sformatf("slot %0d raised no trigger", i));
        check(got.fields[i] > 20, $sformatf("slot %0d recorded too few fields", i));
      end

      words_per_cycle = real'((end_cycle - start_cycle) - mismatch_cycles) / real'(end_cycle - start_cycle);
      $display("FIGURE words_per_cycle %0.3f", words_per_cycle);
      // Time each trigger at the ports from the word that the model gives
      // for the nearest expected trigger
      latency_max = 0;
      latency_min = 1000;
      latency_count = 0;
      foreach (trig_cycle_log[k]) begin
        int nearest;
        if (trig_cycle_log[k] < start_cycle)
          continue;
        nearest = -1;
        foreach (model_trig_cycles[m])
          if ((model_trig_cycles[m] >= trig_cycle_log[k] - 3) && (model_trig_cycles[m] <= trig_cycle_log[k] + 3) &&
              ((nearest < 0) || (abs64(model_trig_cycles[m] - trig_cycle_log[k]) <
                                 abs64(model_trig_cycles[nearest] - trig_cycle_log[k]))))
            nearest = m;
        if (nearest >= 0) begin
          int latency;
          latency = int'(trig_cycle_log[k] - model_trig_words[nearest]);
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
          latency_count++;
        end
      end
      $display("FIGURE trigger_latency %0d", latency_max);
      $display("FIGURE trigger_latency_spread %0d", latency_max - latency_min);
      progress($sformatf("%0d cycles of traffic, %0d triggers timed", end_cycle - start_cycle, latency_count));
      check(latency_count > 0, "no trigger was timed");
    endtask

    // Setup used by several runs: UART, CAN, SPI and I2C on their own lines
    static function void standard_setup();
      setup[0] = uart_setup(0, 16, 8, 8, 0, 0);
      setup[1] = can_setup(1, 16, 10, 2);
      setup[2] = spi_setup(2, 3, 4, 0, 0, 0, 0, 8);
      setup[3] = i2c_setup(5, 6);
    endfunction

    static function void standard_traffic(longint end_time);
      uart_link_t u;
      can_link_t  c;
      spi_link_t  p;
      i2c_link_t  q;
      u = '{0, 16.0, 8, 0, 0};
      c = '{1, 16.0};
      p = '{2, 3, 4, 0, 0, 0, 0, 8, 8};
      q = '{5, 6, 4};
      uart_traffic(u, end_time, '{8'h41, 8'h55});
      can_traffic(c, end_time);
      spi_traffic(p, end_time, '{8'h35, 8'hA5});
      i2c_traffic(q, end_time, '{8'h3C});
    endfunction

    static function void standard_patterns();
      add_pattern(0, 0, 16'h01F0, 16'h0040);
      add_pattern(1, 0, 16'h1FFF, 16'(32'h123 << 2));
      add_pattern(2, 1, 16'h00FF, 16'h00A5);
      add_pattern(3, 0, 16'h01FF, 16'h00A0);
    endfunction

    // Each reset alone in mid-traffic with an access in the first cycle
    // after it ends, and short rst_n pulses with fields in flight. Covers R3
    // (one domain reset alone), m7 (ring ready after ring_rst_n), m8 (outputs
    // low at once), S3 (rst_n during a ring transfer), S4 (ring_rst_n during
    // a transfer) and S5 (a pattern loaded soon after rst_n).
    static task test_resets();
      bit [47:0] frames [SEGMENTS];
      bit [47:0] first [SEGMENTS];
      counts_t   base;
      counts_t   got;

      reset_all();
      standard_setup();
      standard_patterns();
      configure(4'b1111, 4'b1111, 0, 4'b1111);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      standard_traffic(sample_base + 8 * 12000);

      // rst_n alone while a ring transfer is being shifted in
      wait_cycles(800);
      progress("rst_n alone in mid-traffic, ring updates while it is held");
      fork
        begin
          frames_clear(frames);
          frames[0] = frame_config(0, 32'h5);
          frames[1] = frame_config(0, 32'h1);
          frames[3] = frame_pattern(1, 16'h0000, 16'h0000);
          ring_transfer(frames);
        end
        begin
          wait_cycles(200);
          main_reset_assert();
        end
      join
      base = counts_now();

      // A second update while rst_n is held is refused as well
      frames_clear(frames);
      frames[2] = frame_config(0, 32'h1);
      frames[4] = frame_pattern(0, 16'h0000, 16'h0000);
      ring_transfer(frames);
      expect_status(0, STATUS_NOT_READY, "update during rst_n");
      expect_status(1, STATUS_NOT_READY, "update during rst_n");
      expect_status(3, STATUS_NOT_READY, "update during rst_n");
      expect_status(4, STATUS_DONE, "slot 3 before rst_n");
      expect_ready_bit(0, 0, "update during rst_n");

      // Release rst_n just before the next update, with rec_ready high
      frames_clear(frames);
      frames[3] = frame_pattern(1, 16'h00FF, 16'h00A5);
      fork
        ring_transfer(frames);
        begin
          wait_cycles(600);
          ready_mode = READY_HIGH;
          @(posedge ring_upd);
          #(1.0);
          rst_n = 1;
          progress("rst_n released, update in its first ring cycle");
        end
      join
      expect_status(2, STATUS_NOT_READY, "second update during rst_n");
      expect_status(4, STATUS_NOT_READY, "second update during rst_n");
      ring_read();
      expect_status(3, STATUS_NOT_READY, "pattern write right after rst_n");
      expect_ready_bit(3, 0, "pattern write right after rst_n");
      got = counts_since(base);
      check(got.total == 0, "trigger after rst_n before any slot was enabled");
      for (int i = 0; i < SLOTS; i++)
        check(got.records[i][KIND_FIELD] == 0, $sformatf("slot %0d recorded a field after rst_n", i));

      // The same pattern after main ready is accepted and effective
      progress("reload after the sweep");
      ring_read();
      expect_ready_bit(0, 1, "main ready after the sweep");
      standard_setup();
      add_pattern(2, 1, 16'h00FF, 16'h00A5);
      configure(4'b1111, 4'b1111, 0, 4'b0100);
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      show_counts("after rst_n", got);
      check(got.trig[2] > 0, "the pattern loaded after the sweep never hit");
      check((got.trig[0] == 0) && (got.trig[1] == 0) && (got.trig[3] == 0), "a disabled slot triggered");

      // ring_rst_n alone in mid-traffic and mid-shift, ring_upd while it is held
      standard_patterns();
      configure(4'b1011, 4'b1111, 0, 4'b1011);
      standard_traffic(sample_base + 8 * 3000);
      progress("ring_rst_n alone in mid-traffic");
      base = counts_now();
      fork
        begin
          frames_clear(frames);
          frames[1] = frame_config(0, 32'h0);
          frames[2] = frame_config(0, 32'h0);
          ring_transfer(frames);
        end
        begin
          repeat (100)
            @(posedge ring_clk);
          ring_reset_assert();
        end
      join
      ring_task_active = 1;
      @(negedge ring_clk);
      ring_upd = 1;
      @(negedge ring_clk);
      ring_upd = 0;
      ring_reset_release();

      // Update in the first ring cycle allowed after the release
      @(negedge ring_clk);
      ring_upd = 1;
      @(posedge ring_clk);
      ring_task_active = 0;
      ring_read();
      for (int g = 0; g < SEGMENTS; g++) begin
        expect_status(g, STATUS_UNKNOWN, "first update after ring_rst_n");
        expect_ready_bit(g, 1, "first update after ring_rst_n");
      end
      wait_traffic_done();
      got = counts_since(base);
      check((got.trig[0] > 0) && (got.trig[1] > 0) && (got.trig[3] > 0), "the clk side stopped during ring_rst_n");

      // ring_rst_n right after an update that rewrites settings unchanged
      progress("ring_rst_n during a transfer");
      standard_traffic(sample_base + 8 * 4000);
      frames_clear(frames);
      frames[0] = frame_config(0, 32'hF);
      frames[1] = frame_config(0, 32'h1);
      frames[2] = frame_pattern(0, 16'h1FFF, 16'(32'h123 << 2));
      frames[4] = frame_config(0, 32'h1);
      ring_transfer(frames);
      ring_reset_assert();
      repeat (10)
        @(negedge ring_clk);
      ring_reset_release();
      ring_read();
      ring_read();
      for (int g = 0; g < SEGMENTS; g++)
        expect_status(g, STATUS_UNKNOWN, "status after ring_rst_n in a transfer");
      base = counts_now();
      frames_clear(frames);
      frames[3] = frame_config(0, 32'h0);
      write_and_read(frames, first);
      expect_status(3, STATUS_DONE, "write after ring_rst_n");
      wait_traffic_done();
      got = counts_since(base);
      show_counts("after ring_rst_n", got);
      check((got.trig[0] > 0) && (got.trig[1] > 0) && (got.trig[3] > 0), "settings lost after ring_rst_n in a transfer");

      // rst_n a few cycles after an update; the request must neither replay
      // nor hang the segment
      progress("rst_n during a ring transfer");
      standard_traffic(sample_base + 8 * 8000);
      frames_clear(frames);
      frames[1] = frame_config(2, 32'h13);
      frames[3] = frame_config(0, 32'h1);
      ring_transfer(frames);
      fork
        ring_read();
        begin
          #(2.0);
          rst_n = 0;
          #(clk_period_ns * 4.0);
          rst_n = 1;
        end
      join
      expect_status(1, STATUS_PENDING, "update before rst_n");
      ring_read();
      expect_status(1, STATUS_ABORTED, "update aborted by rst_n");
      expect_status(3, STATUS_ABORTED, "update aborted by rst_n");
      base = counts_now();
      wait_cycles(400);
      got = counts_since(base);
      check(got.total == 0, "trigger after rst_n in a transfer");

      // Slot 0 keeps the default LANES (line 0) unless the aborted frame replays
      setup[0] = uart_setup(0, 16, 8, 8, 0, 0);
      frames_clear(frames);
      frames[1] = frame_config(1, mode_value(setup[0]));
      ring_transfer(frames);
      frames[1] = frame_config(3, 32'd16);
      ring_transfer(frames);
      expect_status(1, STATUS_PENDING, "write after the aborted transfer");
      frames[1] = frame_config(4, 32'd8);
      ring_transfer(frames);
      frames[1] = frame_pattern(0, 16'h01F0, 16'h0040);
      ring_transfer(frames);
      frames[1] = frame_config(0, 32'h1);
      ring_transfer(frames);
      base = counts_now();
      wait_traffic_done();
      wait_records_drained();
      got = counts_since(base);
      show_counts("after rst_n in a transfer", got);
      check(got.fields[0] > 0, "slot 0 decoded nothing: the aborted LANES write was replayed");
      check(got.fields[2] == 0, "slot 2 enabled by a replayed write");

      // rst_n pulse shorter than the ring's view of main ready, just before
      // an update: the update is accepted, the clk side ignores the request
      // during the sweep, and the segment records ABORTED (S3)
      progress("rst_n pulse just before an update");
      frames_clear(frames);
      frames[1] = frame_config(0, 32'h1);
      fork
        ring_transfer(frames);
        begin
          @(posedge ring_upd);
          #(5.0);
          rst_n = 0;
          #(2.0);
          rst_n = 1;
        end
      join
      ring_read();
      expect_status(1, STATUS_PENDING, "update right after a short rst_n pulse");
      ring_read();
      expect_status(1, STATUS_ABORTED, "request seen during the sweep");
      base = counts_now();
      uart_traffic('{0, 16.0, 8, 0, 0}, sample_base + 8 * 1500, '{8'h41});
      wait_traffic_done();
      got = counts_since(base);
      check(got.fields[0] == 0, "slot 0 was enabled by a request seen during the sweep");

      // Short rst_n pulses, each with a field or an event of one slot at
      // stage 7 or 8, where valid bits sit between the edges of the pulse.
      // Every field hits, so a field that outlives the pulse raises a trigger.
      // The last pulses hold a field at stage 6 with test_mode high, where
      // rst_n reaches the flops directly, and span exactly one clock edge,
      // the least that clears the flops without a reset.
      for (int pulse = 0; pulse < 5 * SLOTS; pulse++) begin
        spi_link_t links [SLOTS];
        int        records_before;
        int        waited;
        int        slot;
        int        stage;
        bit        event_kind;
        bit        in_test_mode;
        bit        found;
        string     what;
        slot = pulse % SLOTS;
        stage = 7 + (pulse / SLOTS) % 2;
        event_kind = (pulse / (2 * SLOTS)) == 1;
        in_test_mode = pulse >= 4 * SLOTS;
        if (in_test_mode)
          stage = 6;
        frames_clear(frames);
        for (int i = 0; i < SLOTS; i++)
          frames[i+1] = frame_config(0, 32'h0);
        ring_transfer(frames);
        links[0] = '{2, 3, 4, 0, 1, 0, 0, 4, 8};
        links[1] = '{8, 9, 10, 1, 1, 1, 1, 5, 8};
        links[2] = '{11, 12, 13, 0, 0, 1, 0, 4, 8};
        links[3] = '{14, 15, 16, 1, 0, 0, 1, 4, 8};
        for (int i = 0; i < SLOTS; i++) begin
          setup[i] = spi_setup(links[i].sclk, links[i].data, links[i].select, links[i].cpol, links[i].cpha,
                               links[i].ss_high, links[i].lsb_first, links[i].bits);
          add_pattern(i, 0, 16'h0000, 16'h0000);
          add_pattern(i, 1, 16'h0000, 16'h0000);
        end
        configure(4'b1111, 4'b1111, 0, 4'b1111);
        ready_mode = READY_RANDOM;
        ready_percent = 30;
        for (int i = 0; i < SLOTS; i++)
          while (line_end(links[i].sclk) < sample_base + 8 * 600) begin
            spi_transfer(links[i], '{random_range(0, 15), random_range(0, 15)}, 10, random_range(2, 12));
            spi_gap(links[i], 12);
          end
        found = 0;
        waited = 0;
        while (!found && (waited < 600)) begin
          int w;
          @(negedge clk);
          waited++;
          w = int'((u_model.edge_count - stage + 1) % 16);
          found = event_kind ? u_model.pipe_event[w][slot].valid : u_model.pipe_field[w][slot].valid;
        end
        check(found, $sformatf("nothing of slot %0d reached stage %0d", slot, stage));
        what = event_kind ? "an event" : "a field";
        progress($sformatf("short rst_n pulse with %s of slot %0d at stage %0d%s", what, slot, stage,
                           in_test_mode ? " in test mode" : ""));
        if (in_test_mode) begin
          test_mode_allowed = 1;
          test_mode = 1;
        end
        #(1.0);
        rst_n = 0;
        #(0.5);
        check((trig_valid === 1'b0) && (rec_valid === 1'b0), "outputs low at once in a short rst_n pulse");
        if (in_test_mode) begin
          @(posedge clk);
          #(1.0);
        end
        #(1.0);
        rst_n = 1;
        base = counts_now();
        records_before = record_log.size();
        if (in_test_mode) begin
          wait_cycles(20);
          test_mode = 0;
          test_mode_allowed = 0;
        end
        wait_traffic_done();
        got = counts_since(base);
        check((got.total == 0) && (record_log.size() == records_before), "trigger or record after a short rst_n pulse");
      end
    endtask

    // One-word SPI transfers of 16'hA55A, one every 40 cycles, each with a
    // field that hits. Gives the cycle at which each hit's trigger is due.
    static function void holdoff_hits(spi_link_t p, int count, ref longint trigger_cycles [$]);
      trigger_cycles.delete();
      spi_align(p);
      for (int k = 0; k < count; k++) begin
        longint start;
        start = line_end(p.sclk);
        spi_transfer(p, '{16'hA55A}, 8, 8);
        spi_gap(p, int'(start + 320 - line_end(p.sclk)));

        // Take the last bit at the filtered rise of SCLK, one sample after the raw one
        trigger_cycles.push_back((start + 8 + 16 * 15 + 1) / 8 + 11);
      end
    endfunction

    // Ring status and refusals, TRIG_MASK and HOLDOFF. Covers R1 (entries
    // that never hit, a slot enabled without patterns), R2 (patterns loaded
    // into a running and a disabled slot) and S6 (a refused write to an
    // enabled slot).
    static task test_ring();
      bit [47:0] frames [SEGMENTS];
      bit [47:0] first [SEGMENTS];
      counts_t   base;
      counts_t   got;
      spi_link_t p;
      uart_link_t u;
      int        first_trigger;
      longint    trigger_cycles [$];
      int        chosen;
      longint    last;

      reset_all();
      standard_setup();
      setup[2] = spi_setup(2, 3, 4, 0, 0, 0, 0, 16);
      add_pattern(0, 0, 16'h01F0, 16'h0040);
      add_pattern(2, 0, 16'hFFFF, 16'hA55A);
      add_pattern(2, 1, 16'h0000, 16'h0001);
      add_pattern(2, 2, 16'h7FFF, 16'h8000);
      add_pattern(2, 3, 16'h00FF, 16'h0100);
      configure(4'b1111, 4'b1111, 0, 4'b1101);

      // Entries at every index but one never hit (R1)
      progress("never-hit entries at every index but one");
      p = '{2, 3, 4, 0, 0, 0, 0, 16, 8};
      spi_gap(p, 16);
      for (int t = 0; t < 4; t++) begin
        spi_transfer(p, '{16'hA55A, 16'h0000, 16'h0000, 16'hFFFF, 16'h0100, 16'h8000, 16'h0001, 16'hA55A});
        spi_gap(p, 24);
      end
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      check(got.trig[2] == 4, $sformatf("slot 2 raised %0d triggers, expected one per transfer", got.trig[2]));

      // A slot enabled without patterns never hits (R1)
      progress("enabled slot without patterns");
      standard_traffic(sample_base + 8 * 3000);
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      check(got.fields[3] > 0, "slot 3 decoded nothing");
      check((got.trig[3] == 0) && (got.hits[3] == 0), "slot 3 hit without patterns");

      // Busy: a second update three ring cycles after the first
      progress("update while busy");
      frames_clear(frames);
      frames[0] = frame_config(1, 32'd0);
      for (int g = 1; g < SEGMENTS; g++)
        frames[g] = frame_pattern(200, 16'h0000, 16'h0001);
      ring_transfer(frames);
      ring_task_active = 1;
      @(negedge ring_clk);
      ring_din = 1;
      ring_upd = 0;
      @(negedge ring_clk);
      ring_din = 0;
      @(negedge ring_clk);
      ring_upd = 1;
      @(posedge ring_clk);
      ring_task_active = 0;
      frames[0] = frame_config(1, 32'd0);
      for (int g = 1; g < SEGMENTS; g++)
        frames[g] = frame_pattern(201, 16'h0000, 16'h0001);
      ring_transfer(frames);
      for (int g = 0; g < SEGMENTS; g++)
        expect_status(g, STATUS_REFUSED_BUSY, "update while busy");
      ring_read();
      for (int g = 0; g < SEGMENTS; g++)
        expect_status(g, STATUS_PENDING, "update after the refused one");

      // Refused writes to an enabled slot keep its settings (case 6)
      progress("configuration write to an enabled slot");
      frames_clear(frames);
      frames[0] = frame_config(5, 32'h1234);
      frames[1] = frame_config(3, 32'd20);
      frames[2] = frame_config(7, 32'h1);
      frames[3] = frame_config(1, 32'h0);
      frames[4] = frame_config(5, 32'h3);
      write_and_read(frames, first);
      for (int g = 0; g < SEGMENTS; g++)
        if (ring_status_fresh)
          check(first[g][2:0] == STATUS_PENDING, $sformatf("segment %0d did not read PENDING", g));
      expect_status(0, STATUS_DONE, "global address 5");
      expect_status(1, STATUS_REFUSED_ENABLED, "BIT_LEN of an enabled slot");
      expect_status(2, STATUS_DONE, "address 7 of a disabled slot");
      expect_status(3, STATUS_REFUSED_ENABLED, "MODE of an enabled slot");
      expect_status(4, STATUS_REFUSED_ENABLED, "SJW of an enabled slot");
      frames_clear(frames);
      frames[0] = frame_pattern(3, 16'h0000, 16'h0000);
      write_and_read(frames, first);
      expect_status(0, STATUS_DONE, "pattern write to the global segment");

      // Pattern loaded into a running slot and into a disabled one (R2)
      progress("patterns into a running and a disabled slot");
      u = '{0, 16.0, 8, 0, 0};
      for (int b = 0; b < 3; b++) begin
        void'(uart_char(u, 8'h41));
        void'(uart_char(u, 8'h31));
        uart_idle(u, 14.0);
      end
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      check((got.trig[0] == 3) && (got.hits[0] == 3), "slot 0 kept decoding with its old settings");
      frames_clear(frames);
      frames[1] = frame_pattern(1, 16'h01FF, 16'h0031);
      frames[2] = frame_pattern(0, 16'h1FFF, 16'(32'h123 << 2));
      write_and_read(frames, first);
      expect_status(1, STATUS_DONE, "pattern into a running slot");
      expect_status(2, STATUS_DONE, "pattern into a disabled slot");
      frames_clear(frames);
      frames[2] = frame_config(0, 32'h1);
      ring_transfer(frames);
      for (int b = 0; b < 3; b++) begin
        void'(uart_char(u, 8'h41));
        void'(uart_char(u, 8'h31));
        uart_idle(u, 14.0);
      end
      standard_traffic(sample_base + 8 * 3000);
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      show_counts("patterns loaded", got);
      check(got.hits[0] >= 6, "the pattern loaded into the running slot did not hit");
      check(got.trig[1] > 0, "the pattern loaded into the disabled slot did not hit");

      // TRIG_MASK and HOLDOFF
      progress("TRIG_MASK and HOLDOFF");
      frames_clear(frames);
      frames[0] = frame_config(0, 32'b0110);
      ring_transfer(frames);
      standard_traffic(sample_base + 8 * 3000);
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      check((got.trig[0] == 0) && (got.trig[3] == 0), "a masked slot raised the trigger");
      check(got.hits[0] > 0, "slot 0 recorded no hit while masked");
      frames[0] = frame_config(1, 32'd150);
      ring_transfer(frames);
      frames[0] = frame_config(0, 32'b1111);
      ring_transfer(frames);
      wait_cycles(20);
      standard_traffic(sample_base + 8 * 3000);
      first_trigger = trig_cycle_log.size();
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      check(got.total > 2, "too few triggers to judge HOLDOFF");
      for (int k = first_trigger + 1; k < trig_cycle_log.size(); k++)
        if (trig_cycle_log[k] - trig_cycle_log[k-1] <= 150)
          fail($sformatf("trigger at cycle %0d within HOLDOFF of the one at %0d", trig_cycle_log[k], trig_cycle_log[k-1]));

      // HOLDOFF raised from 31 to 64 a few cycles after a trigger. The hit
      // 40 cycles later lies within the new HOLDOFF and must not trigger.
      progress("HOLDOFF raised right after a trigger");
      frames_clear(frames);
      frames[0] = frame_config(1, 32'd31);
      write_and_read(frames, first);
      expect_status(0, STATUS_DONE, "HOLDOFF 31");
      holdoff_hits(p, 24, trigger_cycles);
      chosen = 0;
      while (clk_edge_time(trigger_cycles[chosen] + 1) < ring_update_edge($realtime))
        chosen++;
      check(chosen + 3 < trigger_cycles.size(), "too few hits queued after the HOLDOFF write");

      // Write HOLDOFF 64 between the trigger and the next hit
      last = trigger_cycles[chosen];
      progress($sformatf("HOLDOFF 64 written just after the trigger due at cycle %0d", last));
      frames[0] = frame_config(1, 32'd64);
      ring_transfer_at(frames, clk_edge_time(last + 1));
      wait_traffic_done();
      check(triggers_between(last, last) == 1, $sformatf("no trigger at cycle %0d with HOLDOFF 31", last));
      check(triggers_between(last + 1, last + 64) == 0,
            $sformatf("trigger within 64 cycles of the one at cycle %0d, after HOLDOFF was raised to 64 (Match and trigger: no trigger while one was raised in the previous HOLDOFF cycles)",
                      last));
      check(triggers_between(trigger_cycles[chosen + 2], trigger_cycles[chosen + 2]) == 1,
            $sformatf("no trigger at cycle %0d, the first hit more than 64 cycles after the one at %0d",
                      trigger_cycles[chosen + 2], last));

      // HOLDOFF 20000 from the first trigger of a burst, lowered to 40 about
      // 3000 cycles later. The first hit after the write must trigger.
      progress("HOLDOFF lowered during a long holdoff");
      frames[0] = frame_config(1, 32'd20000);
      write_and_read(frames, first);
      expect_status(0, STATUS_DONE, "HOLDOFF 20000");

      // Wait out 20000 cycles from the last trigger so that the burst's first hit triggers
      wait_until_cycle(trig_cycle_log[trig_cycle_log.size() - 1] + 20010);

      // Queue the burst and write HOLDOFF 40 midway between two hits
      holdoff_hits(p, 81, trigger_cycles);
      chosen = 75;
      progress($sformatf("first trigger due at cycle %0d, HOLDOFF 40 written after the hit at cycle %0d",
                         trigger_cycles[0], trigger_cycles[chosen]));
      frames[0] = frame_config(1, 32'd40);
      ring_transfer_at(frames, clk_edge_time(trigger_cycles[chosen] + 15));
      ring_read();
      expect_status(0, STATUS_PENDING, "HOLDOFF 40");
      ring_read();
      expect_status(0, STATUS_DONE, "HOLDOFF 40");
      wait_traffic_done();
      check(triggers_between(trigger_cycles[0], trigger_cycles[0]) == 1,
            $sformatf("no trigger at cycle %0d, the first hit after 20000 quiet cycles", trigger_cycles[0]));
      check(triggers_between(trigger_cycles[0] + 1, trigger_cycles[chosen]) == 0,
            $sformatf("trigger within HOLDOFF 20000 of the one at cycle %0d", trigger_cycles[0]));
      check(triggers_between(trigger_cycles[chosen + 1], trigger_cycles[chosen + 1]) == 1,
            $sformatf("no trigger at cycle %0d, the first hit after HOLDOFF was lowered to 40 (HOLDOFF: a write takes effect for the next trigger decision)",
                      trigger_cycles[chosen + 1]));
    endtask

    // A pattern rewritten while the match reads the same index, from two
    // cycles before the write cycle to three after it, in every slot. A
    // later field of that index shows that the write was not lost. Covers
    // m6 (a pattern write and a match read of one index).
    static task test_pattern_write();
      bit [47:0]  frames [SEGMENTS];
      uart_link_t u [SLOTS];
      int         lines [SLOTS];
      int         offsets [SLOTS];

      reset_all();
      lines = '{0, 16, 17, 13};
      for (int i = 0; i < SLOTS; i++) begin
        setup[i] = uart_setup(lines[i], 16, 8, 8, 0, 0);
        u[i] = '{lines[i], 16.0, 8, 0, 0};
        add_pattern(i, 0, 16'h01FF, 16'h0041);
      end
      configure(4'b1111, 4'b1111, 0, 4'b1111);
      for (int round = 0; round < 6; round++) begin
        realtime update;
        longint  act;
        bit      old_hits;
        old_hits = (round % 2) == 0;
        update = ring_update_edge($realtime + 2000.0 * clk_period_ns);
        act = clk_edge_after(update) + 3;
        for (int i = 0; i < SLOTS; i++) begin
          longint word;
          offsets[i] = 2 - ((round + i) % 6);
          word = act - 6 - offsets[i];
          line_pad(lines[i], 8 * word + 3 - (1 + 8 + 9 * 16));
          void'(uart_char(u[i], 8'h41));
          uart_idle(u[i], 14.0);
          void'(uart_char(u[i], 8'h41));
          uart_idle(u[i], 14.0);
          frames[i+1] = frame_pattern(0, 16'h01FF, old_hits ? 16'h0042 : 16'h0041);
        end
        progress($sformatf("round %0d: reads at %0d, %0d, %0d and %0d cycles before the write cycle", round,
                           offsets[0], offsets[1], offsets[2], offsets[3]));
        frames[0] = 48'd0;
        ring_transfer_at(frames, $realtime + 2000.0 * clk_period_ns);
        wait_traffic_done();
        wait_records_drained();
        for (int i = 0; i < SLOTS; i++) begin
          int seen;
          seen = 0;
          for (int k = record_log.size() - 1; (k >= 0) && (seen < 2); k--) begin
            if ((record_log[k][31:29] == 3'(i)) && (record_log[k][28:27] == KIND_FIELD)) begin
              if (seen == 0)
                check(record_log[k][26] == !old_hits, $sformatf("slot %0d: the pattern write was lost", i));
              else
                check(record_log[k][26] == ((offsets[i] >= 0) ? old_hits : !old_hits),
                      $sformatf("slot %0d: read %0d cycles before the write cycle got the wrong entry", i, offsets[i]));
              seen++;
            end
          end
        end
      end
    endtask

    // Check each slot's records from `first` on: 257 kept of `sent`, and one LOST record counting `lost`
    static function void check_lost_records(int first, int sent, int lost);
      int kept [SLOTS];
      int lost_records [SLOTS];
      int lost_total [SLOTS];
      for (int i = 0; i < SLOTS; i++) begin
        kept[i] = 0;
        lost_records[i] = 0;
        lost_total[i] = 0;
      end

      // Count the records of each slot
      for (int k = first; k < record_log.size(); k++) begin
        int slot;
        slot = int'(record_log[k][31:29]);
        if (slot >= SLOTS)
          continue;
        if (record_log[k][28:27] == KIND_LOST) begin
          lost_records[slot]++;
          lost_total[slot] += int'(record_log[k][15:0]);
        end else begin
          kept[slot]++;
        end
      end

      // Compare with what was sent
      for (int i = 0; i < SLOTS; i++) begin
        progress($sformatf("slot %0d: %0d records sent, %0d kept, %0d LOST records counting %0d", i, sent, kept[i],
                           lost_records[i], lost_total[i]));
        check(kept[i] == 257, $sformatf("slot %0d kept %0d records with the stream stopped, expected 257", i, kept[i]));
        check(lost_records[i] == 1, $sformatf("slot %0d wrote %0d LOST records, expected 1", i, lost_records[i]));
        check(lost_total[i] == lost, $sformatf("slot %0d LOST record counts %0d, expected %0d", i, lost_total[i], lost));
      end
    endfunction

    // Record backpressure, buffer overflow and LOST records
    static task test_records();
      spi_link_t  p;
      spi_link_t  p2;
      uart_link_t u;
      i2c_link_t  q;
      counts_t    base;
      counts_t    got;
      int         lost_seen;
      int         records_before;
      int         generated;

      reset_all();
      setup[0] = uart_setup(0, 16, 8, 8, 0, 0);
      setup[1] = spi_setup(8, 9, 10, 1, 1, 1, 1, 5);
      setup[2] = spi_setup(2, 3, 4, 0, 0, 0, 0, 4);
      setup[3] = i2c_setup(5, 6);
      add_pattern(2, 3, 16'h000F, 16'h0005);
      add_pattern(1, 0, 16'h0010, 16'h0010);
      configure(4'b1111, 4'b1111, 0, 4'b1111);
      u = '{0, 16.0, 8, 0, 0};
      p = '{2, 3, 4, 0, 0, 0, 0, 4, 8};
      p2 = '{8, 9, 10, 1, 1, 1, 1, 5, 8};
      q = '{5, 6, 4};

      // Acceptance patterns
      for (int k = 0; k < 4; k++) begin
        case (k)
          0: ready_mode = READY_HIGH;
          1: begin
            ready_mode = READY_RANDOM;
            ready_percent = 50;
          end
          2: begin
            ready_mode = READY_PATTERN;
            ready_pattern = '{1, 0, 0, 0};
          end
          default: begin
            ready_mode = READY_PATTERN;
            ready_pattern.delete();
            for (int i = 0; i < 45; i++)
              ready_pattern.push_back(i >= 40);
          end
        endcase
        progress($sformatf("rec_ready pattern %0d", k));
        uart_traffic(u, sample_base + 8 * 1500, '{});
        spi_traffic(p, sample_base + 8 * 1500, '{5});
        spi_traffic(p2, sample_base + 8 * 1500, '{});
        i2c_traffic(q, sample_base + 8 * 1500, '{});
        wait_traffic_done();
      end
      ready_mode = READY_HIGH;
      wait_records_drained();

      // Overflow in every slot, with FIELD and END records of one word
      progress("buffer overflow in every slot");
      begin
        bit [47:0] frames [SEGMENTS];
        spi_link_t links [SLOTS];
        frames_clear(frames);
        for (int i = 0; i < SLOTS; i++)
          frames[i+1] = frame_config(0, 32'h0);
        ring_transfer(frames);
        links[0] = '{2, 3, 4, 0, 1, 0, 0, 4, 8};
        links[1] = '{8, 9, 10, 1, 1, 1, 1, 5, 8};
        links[2] = '{11, 12, 13, 0, 1, 1, 0, 4, 8};
        links[3] = '{14, 15, 16, 1, 1, 0, 1, 4, 8};
        for (int i = 0; i < SLOTS; i++) begin
          setup[i] = spi_setup(links[i].sclk, links[i].data, links[i].select, links[i].cpol, links[i].cpha,
                               links[i].ss_high, links[i].lsb_first, links[i].bits);
          spi_gap(links[i], 16);
        end
        configure(4'b1111, 4'b1111, 0, 4'b1111);
        ready_mode = READY_LOW;
        for (int i = 0; i < SLOTS; i++)
          while (line_end(links[i].sclk) < sample_base + 8 * 2700) begin
            spi_transfer(links[i], '{random_range(0, 15), random_range(0, 15), random_range(0, 15)},
                         random_range(8, 12), random_range(2, 4));
            spi_gap(links[i], random_range(8, 16));
          end
        wait_traffic_done();
        for (int i = 0; i < SLOTS; i++)
          check(u_model.lost_pending[i] == 1, $sformatf("slot %0d buffer did not overflow", i));
        ready_mode = READY_PATTERN;
        ready_pattern = '{1, 1, 0};
        for (int i = 0; i < SLOTS; i++)
          while (line_end(links[i].sclk) < sample_base + 8 * 1500) begin
            spi_transfer(links[i], '{random_range(0, 15)}, 10, random_range(2, 4));
            spi_gap(links[i], 12);
          end
        wait_traffic_done();
        ready_mode = READY_HIGH;
        wait_records_drained();
        for (int i = 0; i < SLOTS; i++)
          check(record_count[i][KIND_LOST] > 0, $sformatf("slot %0d wrote no LOST record", i));
        for (int i = 0; i < SLOTS; i++)
          frames[i+1] = frame_config(0, 32'h0);
        ring_transfer(frames);
        setup[0] = uart_setup(0, 16, 8, 8, 0, 0);
        setup[1] = spi_setup(8, 9, 10, 1, 1, 1, 1, 5);
        setup[2] = spi_setup(2, 3, 4, 0, 0, 0, 0, 4);
        setup[3] = i2c_setup(5, 6);
        add_pattern(2, 3, 16'h000F, 16'h0005);
        configure(4'b1111, 4'b1111, 0, 4'b1111);
      end

      // Overflow with the stream stopped
      progress("buffer overflow");
      ready_mode = READY_LOW;
      base = counts_now();
      spi_traffic(p, sample_base + 8 * 2600, '{5});
      uart_traffic(u, sample_base + 8 * 2600, '{});
      wait_traffic_done();
      check(u_model.lost_pending[2] == 1, "slot 2 buffer did not overflow");
      ready_mode = READY_HIGH;
      spi_traffic(p, sample_base + 8 * 600, '{5});
      wait_traffic_done();
      wait_records_drained();

      // Sustained overflow with a slow stream
      progress("overflow with a slow stream");
      ready_mode = READY_RANDOM;
      ready_percent = 6;
      spi_traffic(p, sample_base + 8 * 3000, '{5});
      spi_traffic(p2, sample_base + 8 * 3000, '{});
      i2c_traffic(q, sample_base + 8 * 3000, '{});
      wait_traffic_done();
      ready_mode = READY_HIGH;
      wait_records_drained();
      got = counts_since(base);
      show_counts("overflow", got);
      check(got.records[2][KIND_LOST] >= 2, "slot 2 wrote too few LOST records");
      lost_seen = 0;
      foreach (record_log[k])
        if ((record_log[k][28:27] == KIND_LOST) && (record_log[k][15:0] > 0))
          lost_seen++;
      check(lost_seen >= 2, "no LOST record with a count");

      // Two records dropped at one edge
      // Every slot decodes one I2C bus. With the stream stopped, the drain queue takes one record of each slot and
      // each buffer 256, and every later record is dropped. The repeated START after the ninth bit then gives a
      // FIELD and an END in one word and the STOP's END in the next, so two records are dropped at one commit edge.
      progress("two records dropped at one edge with full buffers");
      begin
        bit [47:0] frames [SEGMENTS];

        // Put every slot on the I2C bus
        frames_clear(frames);
        for (int i = 0; i < SLOTS; i++)
          frames[i+1] = frame_config(0, 32'h0);
        ring_transfer(frames);
        for (int i = 0; i < SLOTS; i++)
          setup[i] = i2c_setup(5, 6);
        configure(4'b1111, 4'b1111, 0, 4'b1111);
      end
      ready_mode = READY_LOW;
      records_before = record_log.size();
      generated = 0;

      // Fill the drain queue and the buffers
      i2c_idle(q, 16);
      for (int k = 0; k < 45; k++) begin
        i2c_transaction(q, 8'hA0 + 2 * (k % 4), '{k, 8'h5A, 8'hC3, 8'h0F}, 1);
        generated += 6;
        i2c_idle(q, 12);
      end

      // Drop a FIELD and an END in one word and an END in the next
      for (int k = 0; k < 2; k++) begin
        i2c_restart_stop(q, k);
        generated += 4;
      end

      // Drop three records at one edge
      // The word of the ninth bit drops its third record with its second, and the next word's END is due with
      // them. SDA is held low for two samples twice and high for six between, three short levels in each slot.
      progress("three records dropped at one edge with full buffers");
      i2c_ninth_restart_stop(q);
      generated += 4;
      limit_notes_allowed += 3 * SLOTS;
      wait_traffic_done();
      for (int i = 0; i < SLOTS; i++)
        check(u_model.lost_pending[i] == 1, $sformatf("slot %0d buffer did not overflow", i));
      ready_mode = READY_HIGH;
      wait_records_drained();
      check_lost_records(records_before, generated, generated - 257);

      // Saturated LOST count
      // A START and a STOP 8 samples apart give one END every 16 samples, so the lost count reaches 65535 after
      // about 131,000 words. The drops of two and of three records at one edge at the end then find the count
      // saturated.
      progress("LOST count saturation with full buffers");
      ready_mode = READY_LOW;
      records_before = record_log.size();
      generated = 0;
      for (int piece = 0; piece < 17; piece++) begin
        for (int k = 0; k < 4000; k++) begin
          i2c_hold(q, 1, 0, 8);
          i2c_hold(q, 1, 1, 8);
          generated++;
        end
        wait_traffic_done();
      end
      i2c_restart_stop(q, 0);
      generated += 4;
      i2c_ninth_restart_stop(q);
      generated += 4;
      limit_notes_allowed += 3 * SLOTS;
      wait_traffic_done();
      ready_mode = READY_HIGH;
      wait_records_drained();
      check_lost_records(records_before, generated, 65535);
    endtask

    // Disable and enable in mid-frame with a hit in flight, enable on a busy
    // bus. Covers R2 (the slot gate and a decoder stopped in mid-frame).
    static task test_enable();
      bit [47:0]  frames [SEGMENTS];
      uart_link_t u;
      can_link_t  c;
      spi_link_t  p;
      i2c_link_t  q;
      counts_t    base;
      counts_t    got;
      longint     start;
      longint     middle;
      can_frame_t f;
      bit         stream [$];

      reset_all();
      standard_setup();
      standard_patterns();
      configure(4'b1111, 4'b1111, 0, 4'b1111);
      u = '{0, 16.0, 8, 0, 0};
      c = '{1, 16.0};
      p = '{2, 3, 4, 0, 0, 0, 0, 8, 8};
      q = '{5, 6, 4};

      // UART: disable a few cycles after a hitting character, mid-burst
      progress("disable with a hit in flight");
      line_hold(0, 1, 8 * 800);
      start = uart_char(u, 8'h42);
      for (int k = 0; k < 6; k++)
        void'(uart_char(u, 8'h43));
      uart_idle(u, 14.0);
      base = counts_now();
      frames_clear(frames);
      frames[1] = frame_config(0, 32'h0);
      ring_transfer_at(frames, clk_edge_time((start + 1 + 8 + 9 * 16) / 8 + 1));
      wait_traffic_done();
      got = counts_since(base);
      check((got.trig[0] == 1) && (got.fields[0] == 1), "the hit in flight at the disable was lost");
      check(got.records[0][KIND_END] == 0, "END record for a dropped burst");

      // UART: enable in the middle of a burst; nothing until the line idles
      progress("enable in mid-burst");
      line_hold(0, 1, 8 * 100);
      start = line_end(0);
      for (int k = 0; k < 60; k++)
        void'(uart_char(u, (k % 2 == 0) ? 8'h41 : 8'hFF));
      uart_idle(u, 14.0);
      for (int k = 0; k < 3; k++)
        void'(uart_char(u, 8'h41));
      uart_idle(u, 14.0);
      base = counts_now();
      frames[1] = frame_config(0, 32'h1);
      ring_transfer_at(frames, clk_edge_time((start + 30 * 160) / 8));
      wait_traffic_done();
      got = counts_since(base);
      check((got.fields[0] == 3) && (got.trig[0] == 1), "slot 0 decoded a burst it joined in the middle");

      // CAN: disable in mid-frame, enable in mid-frame
      progress("CAN disable and enable in mid-frame");
      can_idle(c, 50);
      start = line_end(1);
      for (int k = 0; k < 12; k++) begin
        f = can_frame(0, 32'h123, 0, 8);
        can_bits(f, stream);
        void'(can_send(c, stream));
        can_idle(c, 3);
      end
      can_idle(c, 12);
      frames_clear(frames);
      frames[2] = frame_config(0, 32'h0);
      ring_transfer_at(frames, clk_edge_time(start / 8 + 900));
      frames[2] = frame_config(0, 32'h1);
      ring_transfer_at(frames, clk_edge_time(start / 8 + 1900));
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      check(got.records[1][KIND_END] > 0, "CAN: no frame decoded after the enable");

      // SPI and I2C: enable in the middle of a transfer
      progress("SPI and I2C enabled in mid-transfer");
      frames_clear(frames);
      frames[3] = frame_config(0, 32'h0);
      frames[4] = frame_config(0, 32'h0);
      ring_transfer(frames);
      spi_gap(p, 8 * 800);
      for (int k = 0; k < 4; k++) begin
        if (k == 2)
          middle = line_end(2) + 8 * 60;
        spi_transfer(p, '{8'hA5, 8'hA5, 8'hA5, 8'hA5, 8'hA5, 8'hA5, 8'hA5, 8'hA5, 8'hA5, 8'hA5, 8'hA5, 8'hA5,
                          8'hA5, 8'hA5, 8'hA5, 8'hA5}, 12, 12);
        spi_gap(p, 40);
      end
      i2c_idle(q, int'(middle - line_end(5)) - 8 * 100);
      i2c_transaction(q, 8'hA0, '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16}, 0);
      i2c_transaction(q, 8'hA0, '{9}, 1);
      i2c_idle(q, 32);
      base = counts_now();
      frames[3] = frame_config(0, 32'h1);
      frames[4] = frame_config(0, 32'h1);
      ring_transfer_at(frames, clk_edge_time(middle / 8));
      wait_traffic_done();
      wait_records_drained();
      got = counts_since(base);
      show_counts("enabled in mid-transfer", got);
      check((got.records[3][KIND_END] == 1) && (got.fields[3] == 2), "I2C: expected only the repeated-START transaction");
      check(got.records[2][KIND_END] == 1, "SPI: expected only the transfer after the enable");
    endtask

    // UART word lengths, parity and stop bits, errors, baud offset, false
    // starts and glitches at the filter's limits. Covers m1 (a start edge 3
    // samples after the sample point of a stop bit).
    static task test_uart();
      bit [47:0]  frames [SEGMENTS];
      uart_link_t u [SLOTS];
      counts_t    base;
      counts_t    got;

      reset_all();
      setup[0] = uart_setup(0, 16, 8, 8, 0, 0);
      setup[1] = uart_setup(16, 17, 9, 7, 1, 1);
      setup[2] = uart_setup(17, 23, 11, 9, 2, 0);
      setup[3] = uart_setup(13, 100, 50, 5, 0, 0);
      add_pattern(0, 0, 16'h01FF, 16'h0041);
      add_pattern(0, 1, 16'h01FF, 16'h0042);
      add_pattern(1, 0, 16'h007F, 16'h0055);
      add_pattern(2, 2, 16'h01FF, 16'h0155);
      add_pattern(3, 0, 16'h001F, 16'h0015);
      configure(4'b1111, 4'b1111, 0, 4'b1111);
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      u[0] = '{0, 16.0, 8, 0, 0};
      u[1] = '{16, 17.0, 7, 1, 1};
      u[2] = '{17, 23.4, 9, 2, 0};
      u[3] = '{13, 100.0, 5, 0, 0};

      // Stop bit followed by a start edge 3 samples after its sample point
      progress("start edge right after a stop bit's sample point");
      uart_idle(u[0], 12.0);
      for (int k = 0; k < 8; k++) begin
        longint t;
        t = line_end(0);
        line_hold(0, 1, int'((8 + 2 - ((t + 1 + 8 + 9 * 16) % 8)) % 8));
        void'(uart_char(u[0], 8'h41 + k, 0, 8 + 3));
        void'(uart_char(u[0], 8'h42, 0));
        uart_idle(u[0], 12.0);
      end
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      check(got.fields[0] == 16, $sformatf("slot 0 decoded %0d of 16 characters", got.fields[0]));

      // Glitches: one sample is removed, two samples are kept
      progress("glitches at the filter's limits");
      for (int k = 0; k < 12; k++) begin
        longint start;
        start = uart_char(u[0], 8'h41);
        line_glitch(0, start + 1 + 8 + 16 * (1 + (k % 8)) - 1 + (k % 3));
        uart_idle(u[0], 2.0);
        line_glitch(0, line_end(0) - 8 - (k % 5));
        uart_idle(u[0], 12.0);
      end
      for (int k = 0; k < 8; k++) begin
        longint start;
        start = uart_char(u[0], 8'h41);
        line_flip(0, start + 16 * (1 + k) + 7);
        line_flip(0, start + 16 * (1 + k) + 8);
        uart_idle(u[0], 12.0);
      end
      limit_notes_allowed = 16;
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      check(got.trig[0] == 12, $sformatf("single-sample glitches changed characters (%0d hits of 12)", got.trig[0]));
      check(got.fields[0] == 20, "two-sample pulses lost characters");

      // Errors, false starts and mixed traffic on all slots
      progress("parity, framing, false starts and baud offset");
      for (int k = 0; k < 10; k++) begin
        void'(uart_char(u[1], 8'h55, (k % 3 == 1) ? UART_BAD_PARITY : 0));
        void'(uart_char(u[1], 8'h2A, (k % 4 == 3) ? UART_BAD_STOP : 0));
        uart_idle(u[1], 13.0);
        void'(uart_char(u[2], 9'h155, (k % 3 == 2) ? UART_BAD_PARITY : 0));
        void'(uart_char(u[2], 9'h0AA, (k % 5 == 4) ? UART_BAD_STOP : 0));
        uart_idle(u[2], 13.0);
        line_hold(13, 0, 20 + k);
        uart_idle(u[3], 3.0);
        void'(uart_char(u[3], 5'h15));
        void'(uart_char(u[3], 5'h0A));
        uart_idle(u[3], 9.0);
      end
      uart_traffic(u[0], sample_base + 8 * 3000, '{8'h41, 8'h42}, 10);
      uart_traffic(u[1], sample_base + 8 * 3000, '{8'h55});
      uart_traffic(u[2], sample_base + 8 * 3000, '{9'h155});
      base = counts_now();
      wait_traffic_done();
      wait_records_drained();
      got = counts_since(base);
      show_counts("uart", got);
      for (int i = 0; i < SLOTS; i++)
        check(got.trig[i] > 0, $sformatf("slot %0d never hit", i));

      // Rotate the settings over the slots, so that each slot takes three
      // of them: false starts in idle and in the gap, the first of two stop
      // bits at 0, parity errors, and start edges in the word of a sample
      // point
      for (int rotation = 1; rotation < SLOTS; rotation++) begin
        slot_setup_t first;
        uart_link_t  first_link;
        int          expected_fields [SLOTS];
        progress($sformatf("settings rotated by %0d, false starts and stop bits", rotation));
        frames_clear(frames);
        for (int i = 0; i < SLOTS; i++)
          frames[i+1] = frame_config(0, 32'h0);
        ring_transfer(frames);
        first = setup[0];
        first_link = u[0];
        for (int i = 0; i < SLOTS - 1; i++) begin
          setup[i] = setup[i+1];
          u[i] = u[i+1];
        end
        setup[SLOTS-1] = first;
        u[SLOTS-1] = first_link;
        for (int i = 0; i < SLOTS; i++) begin
          add_pattern(i, 0, 16'h0000, 16'h0000);
          add_pattern(i, 1, 16'h0000, 16'h0000);
        end
        configure(4'b1111, 4'b1111, 0, 4'b1111);
        for (int i = 0; i < SLOTS; i++) begin
          int pulse;
          int n;
          int sp;
          int length;
          n = setup[i].bit_len;
          sp = setup[i].sample_pt;
          length = uart_length(u[i]);
          pulse = (sp > 10) ? sp - 3 : 8;
          expected_fields[i] = 9;
          uart_idle(u[i], 12.0);
          for (int k = 0; k < 3; k++) begin
            line_hold(u[i].line, 0, pulse);
            uart_idle(u[i], real'(uart_length(u[i]) + 3));
            void'(uart_char(u[i], 8'h15 + k));
            uart_idle(u[i], 3.0);
            line_hold(u[i].line, 0, pulse);
            uart_idle(u[i], real'(uart_length(u[i]) + 3));
            void'(uart_char(u[i], 8'h0F, u[i].stop2 ? UART_BAD_FIRST_STOP : UART_BAD_PARITY));
            uart_idle(u[i], real'(uart_length(u[i]) + 3));
            void'(uart_char(u[i], 8'h1E, (u[i].parity != 0) ? UART_BAD_PARITY : 0));
            void'(uart_char(u[i], 8'h03));
            uart_idle(u[i], real'(uart_length(u[i]) + 3));
          end

          // Start edge 3 samples after the sample point of the last stop
          // bit, placed by the receiver's bit timing, so that a transmitter
          // off the nominal rate still puts it in that word
          for (int k = 0; k < 2; k++) begin
            longint t;
            int     stop_from;
            t = line_end(u[i].line);
            line_hold(u[i].line, 1, int'((16 + 2 - ((t + 1 + sp + (length - 1) * n) % 8)) % 8));
            stop_from = int'(real'(length - 1) * u[i].bit_samples);
            void'(uart_char(u[i], 8'h26 + k, 0, (length - 1) * n + sp + 3 - stop_from));
            void'(uart_char(u[i], 8'h19));
            uart_idle(u[i], real'(length + 3));
          end
          expected_fields[i] += 4;

          // False start, then a start edge in the word of its sample point,
          // from idle and from the gap
          if (sp >= 9) begin
            int rise;
            rise = (sp >= 11) ? sp - 3 : 8;
            for (int k = 0; k < 2; k++) begin
              longint t;
              t = line_end(u[i].line);
              line_hold(u[i].line, 1, int'((16 - ((t + 1 + sp) % 8)) % 8));
              line_hold(u[i].line, 0, rise);
              line_hold(u[i].line, 1, 8);
              void'(uart_char(u[i], 8'h2D + k));
            end
            uart_idle(u[i], real'(length + 3));
            expected_fields[i] += 2;
          end

          // Start edges from 4 samples before to 2 samples after a sample
          // point of the bit timing that runs on from the previous start,
          // in the word of that point, from the gap and from idle
          for (int q = sp - 4; q <= sp + 2; q++) begin
            longint t;
            longint start;
            int     bits;
            bits = ((q + 8 - sp) % 2 == 0) ? length + 1 : 2 * length + 2;
            t = line_end(u[i].line);
            line_hold(u[i].line, 1, int'((16 + 4 - ((t + 1 + bits * n + sp) % 8)) % 8));
            start = uart_char(u[i], 8'h35);
            line_pad(u[i].line, start + bits * n + q);
            void'(uart_char(u[i], 8'h4A));
            uart_idle(u[i], real'(length + 3));
          end
          expected_fields[i] += 14;
        end
        base = counts_now();
        wait_traffic_done();
        wait_records_drained();
        got = counts_since(base);
        show_counts($sformatf("uart rotated by %0d", rotation), got);
        for (int i = 0; i < SLOTS; i++)
          check(got.fields[i] >= expected_fields[i], $sformatf("slot %0d decoded %0d of %0d characters", i,
                                                               got.fields[i], expected_fields[i]));
      end
    endtask

    // CAN frames of every shape, stuff, CRC and form errors, a false start,
    // baud offset and a short recessive glitch. Covers m1 (an edge 3 samples
    // after a sample point, in every slot).
    static task test_can();
      can_link_t  c [SLOTS];
      can_frame_t f;
      bit         stream [$];
      counts_t    base;
      counts_t    got;

      reset_all();
      setup[0] = can_setup(1, 16, 8, 2);
      setup[1] = can_setup(18, 20, 14, 2);
      setup[2] = can_setup(19, 37, 25, 2);
      setup[3] = can_setup(15, 16, 10, 2);
      add_pattern(0, 0, 16'h1FFF, 16'(32'h123 << 2));
      add_pattern(1, 3, 16'h00FF, 16'h00C3);
      add_pattern(2, 1, 16'hFFFF, 16'h1234);
      add_pattern(3, 0, 16'h1FFC, 16'(32'h123 << 2));
      configure(4'b1111, 4'b1111, 0, 4'b1111);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      c[0] = '{1, 16.0};
      c[1] = '{18, 20.0};
      c[2] = '{19, 37.3};
      c[3] = '{15, 16.0};
      for (int i = 0; i < SLOTS; i++)
        can_idle(c[i], 12);

      // Edge 3 samples after the sample point, in the same word, on every
      // slot at its own bit rate
      progress("edge 3 samples after a sample point");
      for (int i = 0; i < SLOTS; i++) begin
        can_link_t exact;
        int        n;
        int        sp;
        n = setup[i].bit_len;
        sp = setup[i].sample_pt;
        exact = '{c[i].line, real'(n)};
        for (int k = 0; k < 6; k++) begin
          int j;
          longint t;
          f = can_frame(0, 32'h123, 0, 2 + k);
          can_bits(f, stream);
          j = 20;
          while (!(stream[j] && !stream[j+1]))
            j++;
          t = line_end(exact.line);
          line_hold(exact.line, 1, int'((8 + 1 - ((t + 1 + sp + j * n) % 8)) % 8));
          void'(can_send(exact, stream, j, sp + 3 - n));
          can_idle(exact, 4);
        end
      end
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      for (int i = 0; i < SLOTS; i++)
        check((got.records[i][KIND_END] == 6) && (got.records[i][KIND_ERROR] == 0),
              $sformatf("slot %0d lost a frame with an early edge", i));

      // Frame shapes
      progress("standard, extended, remote and long frames");
      for (int k = 0; k < 16; k++) begin
        f = can_frame(k % 2, (k % 2) ? 32'h1234567 : 32'h123, (k % 5) == 4, k);
        f.data[0] = 8'hC3;
        f.data[1] = 8'hC3;
        f.data[2] = 8'hC3;
        f.ack = (k % 3) != 0;
        can_bits(f, stream);
        void'(can_send(c[1], stream));
        can_idle(c[1], 3 + k % 4);
        f = can_frame(k % 2, (k % 2) ? 32'h48C48D1 : 32'h7FF, (k % 7) == 6, k);
        can_bits(f, stream);
        void'(can_send(c[2], stream));
        can_idle(c[2], 3);
      end

      // Errors and a false start
      progress("stuff, CRC and form errors");
      for (int k = 0; k < 14; k++) begin
        f = can_frame(k % 2, 32'h123, 0, 4);
        for (int i = 0; i < 4; i++)
          f.data[i] = 8'h00;
        case (k % 7)
          0: f.stuff_error = 1;
          1: f.stuff_error = 3;
          2: f.crc_flip = 15'h0001;
          3: f.crc_flip = 15'h4000;
          4: f.form_error = 1;
          5: f.form_error = 2;
          default: f.form_error = 3 + k % 7;
        endcase
        can_bits(f, stream);
        void'(can_send(c[3], stream));
        can_error_flag(c[3]);
        f = can_frame(0, 32'h120, 0, 1);
        can_bits(f, stream);
        void'(can_send(c[3], stream));
        can_idle(c[3], 5);
        line_hold(15, 0, 9);
        can_idle(c[3], 4);
      end
      can_traffic(c[0], sample_base + 8 * 4000, 20);
      can_traffic(c[1], sample_base + 8 * 4000, 10);
      base = counts_now();
      wait_traffic_done();
      wait_records_drained();
      got = counts_since(base);
      show_counts("can", got);
      check(got.records[3][KIND_ERROR] == 14, $sformatf("slot 3 reported %0d of 14 errors", got.records[3][KIND_ERROR]));
      check(got.records[3][KIND_END] == 14, "slot 3 lost a good frame after an error");
      for (int i = 0; i < SLOTS; i++)
        check(got.trig[i] > 0, $sformatf("slot %0d never hit", i));

      // SOF edge 3 samples after the sample point of the last EOF bit, and
      // after the eleventh recessive bit that ends WAIT_IDLE
      progress("start of frame in the word of the bit before it");
      for (int i = 0; i < SLOTS; i++) begin
        can_link_t exact;
        int n;
        int sp;
        exact = '{c[i].line, real'(setup[i].bit_len)};
        n = setup[i].bit_len;
        sp = setup[i].sample_pt;
        for (int k = 0; k < 3; k++) begin
          can_frame_t second;
          bit second_stream [$];
          int length;
          second = can_frame(0, 32'h124, 0, 1);
          can_bits(second, second_stream);
          f = can_frame(0, 32'h123, 0, 1 + k);
          can_bits(f, stream);
          length = stream.size();
          line_hold(exact.line, 1, int'((16 + k - ((line_end(exact.line) + 1 + sp + (length - 1) * n) % 8)) % 8));
          void'(can_send(exact, stream, length - 1, sp + 3 - n));
          void'(can_send(exact, second_stream));
          can_idle(exact, 4);
          f.stuff_error = 1;
          can_bits(f, stream);
          length = stream.size();
          line_hold(exact.line, 1, int'((16 + k - ((line_end(exact.line) + 1 + sp + (length + 16) * n) % 8)) % 8));
          void'(can_send(exact, stream));
          line_hold(exact.line, 0, 6 * n);
          line_hold(exact.line, 1, 10 * n + sp + 3);
          void'(can_send(exact, second_stream));
          can_idle(exact, 4);
        end
      end
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      for (int i = 0; i < SLOTS; i++)
        check((got.records[i][KIND_END] == 9) && (got.records[i][KIND_ERROR] == 3),
              $sformatf("slot %0d missed a start of frame right after a sampled bit", i));

      // Recessive glitch of three samples right after the sample point of
      // a dominant data bit, in the same word, so that its falling edge
      // resynchronizes after a sampled 0. No falling edge follows before
      // the end of that data byte (0x07 after a DLC with its last bit 1),
      // so the byte's field shows where the bit timing went. The slots take
      // turns, with the stream always ready, so that a field a word late
      // shows on the stream. The glitch is shorter than the protocol's edge
      // spacing, which the model counts once for each.
      progress("recessive glitch after a dominant bit's sample point");
      ready_mode = READY_HIGH;
      for (int i = 0; i < SLOTS; i++) begin
        can_link_t exact;
        int        n;
        int        sp;
        n = setup[i].bit_len;
        sp = setup[i].sample_pt;
        exact = '{c[i].line, real'(n)};
        lines_align('{c[0].line, c[1].line, c[2].line, c[3].line});
        for (int k = 0; k < 3; k++) begin
          int     j;
          longint t;
          longint point;
          f = can_frame(0, 32'h123, 0, 3 + 2 * k);
          f.data[0] = 8'h07;
          can_bits(f, stream);
          j = 20;
          while (stream[j-1] || stream[j] || stream[j+1])
            j++;
          t = line_end(exact.line);
          line_hold(exact.line, 1, int'((8 + 1 - ((t + 1 + sp + j * n) % 8)) % 8));
          point = can_send(exact, stream) + 1 + sp + j * n;
          for (int g = 0; g < 3; g++)
            line_flip(exact.line, point + g);
          can_error_flag(exact);
        end
      end
      limit_notes_allowed += 3 * SLOTS;
      base = counts_now();
      wait_traffic_done();
      wait_records_drained();
      got = counts_since(base);
      show_counts("glitch", got);
      for (int i = 0; i < SLOTS; i++)
        check(got.records[i][KIND_END] + got.records[i][KIND_ERROR] >= 3,
              $sformatf("slot %0d closed fewer frames than it was sent", i));
    endtask

    // CAN resynchronization with late, early and drifting edges. The model
    // follows +revision, so the same cases check the revision B clamp against
    // the revision B design.
    static task test_can_resync();
      can_link_t  c [SLOTS];
      can_frame_t f;
      bit         stream [$];
      counts_t    base;
      counts_t    got;

      reset_all();
      setup[0] = can_setup(1, 64, 40, 1);
      setup[1] = can_setup(18, 64, 40, 0);
      setup[2] = can_setup(19, 64, 40, 2);
      setup[3] = can_setup(15, 48, 30, 1);
      for (int i = 0; i < SLOTS; i++)
        add_pattern(i, 2, 16'h00FF, 16'h00C3);
      configure(4'b1111, 4'b1111, 0, 4'b1111);
      c[0] = '{1, 64.0};
      c[1] = '{18, 64.0};
      c[2] = '{19, 64.0};
      c[3] = '{15, 48.0};
      for (int i = 0; i < SLOTS; i++)
        can_idle(c[i], 12);

      // Late and early edges on one recessive-to-dominant transition
      progress("late and early edges");
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < SLOTS; i++) begin
          int j;
          int adjust;
          f = can_frame(0, 32'h0F0 + k, 0, 3);
          f.data[0] = 8'hC3;
          can_bits(f, stream);
          j = 10 + 3 * k;
          while (!(stream[j] && !stream[j+1]))
            j++;
          if (i == 3)
            adjust = (k % 2) ? 20 : -14;
          else
            adjust = (k % 2) ? 30 : -20;
          void'(can_send(c[i], stream, j, adjust));
          can_idle(c[i], 4);
        end
      end
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      for (int i = 0; i < SLOTS; i++)
        check(got.records[i][KIND_END] == 8, $sformatf("slot %0d lost a frame with a late or early edge", i));

      // Transmitter 3% fast: resynchronization keeps up, no resynchronization does not
      progress("drifting transmitter");
      for (int k = 0; k < 4; k++) begin
        f = can_frame(0, 32'h3A5, 0, 8);
        can_bits(f, stream);
        for (int i = 0; i < 3; i++) begin
          void'(can_send(c[i], stream, -1, 0, 62.0));
          can_idle(c[i], 14);
        end
      end
      base = counts_now();
      wait_traffic_done();
      wait_records_drained();
      got = counts_since(base);
      show_counts("resync", got);
      check(got.records[0][KIND_END] == 4, "slot 0 lost a drifting frame");
      if (revision_b) begin
        check(got.records[1][KIND_ERROR] > 0, "revision B with SJW 0 decoded a drifting frame");
      end else begin
        check(got.records[1][KIND_END] == 4, "revision A lost a drifting frame");
      end
    endtask

    // Stuffed index of the last bit of field `index` of a standard frame
    static function int can_field_end(can_frame_t f, bit stream [$], int index);
      int  last;
      int  bytes;
      int  destuffed;
      bit  run_value;
      int  run_len;
      bit  stuff_next;
      // Count destuffed bits from SOF as 0: field 0 ends at bit 13, field 1
      // at 18, each data byte 8 bits later and the CRC 15 bits after them
      bytes = f.rtr ? 0 : ((f.dlc > 8) ? 8 : int'(f.dlc));
      if (index == 0)
        last = 13;
      else if (index < 2 + bytes)
        last = 10 + 8 * index;
      else
        last = 18 + 8 * bytes + 15;
      destuffed = -1;
      run_value = 0;
      run_len = 0;
      stuff_next = 0;
      foreach (stream[k]) begin
        if (stuff_next) begin
          stuff_next = 0;
          run_value = stream[k];
          run_len = 1;
          continue;
        end
        destuffed++;
        if (stream[k] == run_value) begin
          run_len++;
        end else begin
          run_value = stream[k];
          run_len = 1;
        end
        if (run_len == 5)
          stuff_next = 1;
        if (destuffed == last)
          return k;
      end
      return -1;
    endfunction

    // Send a stuffed stream at a whole number of samples per bit, with
    // some bits made longer (or shorter) by the given samples
    static function longint can_send_stretched(can_link_t c, bit stream [$], int stretch [int]);
      longint start;
      start = line_end(c.line);
      foreach (stream[k])
        line_hold(c.line, stream[k], int'(c.bit_samples) + (stretch.exists(k) ? stretch[k] : 0));
      return start;
    endfunction

    // Trigger of `slot` for a field sampled at absolute sample `sample`,
    // which lies in word sample / 8 and shows 11 cycles later
    static function void expect_trigger(int slot, longint sample);
      longint at;
      bit [2:0] pos;
      at = sample / 8 + 11;
      pos = 3'(sample % 8);
      if (expected_slots.exists(at)) begin
        expected_slots[at][slot] = 1;
        if (pos < expected_pos[at])
          expected_pos[at] = pos;
      end else begin
        expected_slots[at] = 4'(1 << slot);
        expected_pos[at] = pos;
      end
    endfunction

    // Compare the triggers from log entry `first` on with the expected ones
    static function void check_triggers(int first, string what);
      bit seen [longint];
      int matched;
      matched = 0;
      for (int k = first; k < trig_cycle_log.size(); k++) begin
        longint at;
        at = trig_cycle_log[k];
        seen[at] = 1;
        if (!expected_slots.exists(at))
          fail($sformatf("%s: trigger at cycle %0d (slots %b, pos %0d) not expected", what, at, trig_slot_log[k],
                         trig_pos_log[k]));
        else if ((trig_slot_log[k] != expected_slots[at]) || (trig_pos_log[k] != expected_pos[at]))
          fail($sformatf("%s: trigger at cycle %0d has slots %b pos %0d, expected slots %b pos %0d", what, at,
                         trig_slot_log[k], trig_pos_log[k], expected_slots[at], expected_pos[at]));
        else
          matched++;
      end
      foreach (expected_slots[at])
        if (!seen.exists(at))
          fail($sformatf("%s: no trigger at cycle %0d, expected slots %b pos %0d", what, at, expected_slots[at],
                         expected_pos[at]));
      progress($sformatf("%s: %0d of %0d triggers at the expected cycle and position", what, matched,
                         expected_slots.size()));
      expected_slots.delete();
      expected_pos.delete();
    endfunction

    // One standard frame on `slot` whose data byte 0 (field 2) ends in a
    // dominant bit after a recessive one. The edge between them comes
    // `error` samples late (early when negative), and the triggers of
    // fields 0 and 2 are expected where the hard synchronization and the
    // resynchronization put the sample points. Field 0 lies before the
    // edge, so only the hard synchronization on the SOF edge places it.
    static function void jump_frame(int slot, can_link_t c, int sjw, int error, int id);
      can_frame_t f;
      bit         stream [$];
      int         stretch [int];
      int         n;
      int         sp;
      int         last;
      int         q;
      int         whole;
      int         shift;
      int         phase;
      longint     start;
      longint     fall;
      longint     point;
      n = int'(c.bit_samples);
      sp = setup[slot].sample_pt;
      f = can_frame(0, id, 0, 1);
      f.data[0] = 8'hA2;
      can_bits(f, stream);
      last = can_field_end(f, stream, 2);
      if (!(stream[last-1] && !stream[last])) begin
        fail($sformatf("slot %0d: frame %h has no falling edge before the last bit of field 2", slot, id));
        return;
      end
      stretch[last-1] = error;
      start = can_send_stretched(c, stream, stretch);
      line_hold(c.line, 1, 4 * n + n / 2);

      // The filter puts every edge one sample after the line's change
      expect_trigger(slot, start + 1 + can_field_end(f, stream, 0) * n + sp);

      // Phase at the edge, whole error, then the jump width of revision B
      fall = start + 1 + longint'(last) * n + error;
      q = (error >= 0) ? error : n + error;
      whole = (q <= sp) ? -q : n - q;
      shift = whole;
      if (revision_b ^ wrong_expectation) begin
        if (shift > 16 * sjw)
          shift = 16 * sjw;
        if (shift < -16 * sjw)
          shift = -16 * sjw;
      end
      phase = q + shift;
      if (phase == n)
        phase = 0;
      point = (phase <= sp) ? fall + sp - phase : fall + n - phase + sp;
      expect_trigger(slot, point);
      if (verbose || (error != 0)) begin
        string side;
        string clamped;
        side = (error < 0) ? "early" : "late";
        clamped = (shift != whole) ? ", clamped" : "";
        progress($sformatf("slot %0d, SJW %0d: edge %0d samples %s, phase moved %0d of %0d samples%s", slot, sjw,
                           (error < 0) ? -error : error, side, (shift < 0) ? -shift : shift, (whole < 0) ? -whole : whole,
                           clamped));
      end
    endfunction

    // Two frames with no phase error. The second one's SOF edge comes half
    // a bit after the free-running phase's 0, more than 16 x SJW samples
    // for every SJW used here but 255.
    static function void jump_reference(int slot, can_link_t c, int sjw);
      jump_frame(slot, c, sjw, 0, 32'h3C1 + slot);
      jump_frame(slot, c, sjw, 0, 32'h2D2 + slot);
      progress($sformatf("slot %0d, SJW %0d: SOF edge at phase %0d, hard synchronization to 0", slot, sjw,
                         int'(c.bit_samples) / 2));
    endfunction

    // Let the frames play out, then check triggers and frame ends
    static task jump_settle(counts_t base, int mark, bit [3:0] slots, int frames, string what);
      counts_t got;
      wait_traffic_done(400000);
      wait_records_drained();
      got = counts_since(base);
      for (int i = 0; i < SLOTS; i++)
        check((got.records[i][KIND_END] == (slots[i] ? frames : 0)) && (got.records[i][KIND_ERROR] == 0),
              $sformatf("%s: slot %0d closed %0d of %0d frames, %0d errors", what, i, got.records[i][KIND_END],
                        slots[i] ? frames : 0, got.records[i][KIND_ERROR]));
      check_triggers(mark, what);
    endtask

    // Write one configuration register in the given slots and check the outcome
    static task jump_write(bit [3:0] slots, int addr, int value, int code, string what);
      bit [47:0] frames [SEGMENTS];
      bit [47:0] first [SEGMENTS];
      frames_clear(frames);
      for (int i = 0; i < SLOTS; i++)
        if (slots[i])
          frames[i+1] = frame_config(addr, 32'(value));
      write_and_read(frames, first);
      for (int i = 0; i < SLOTS; i++) begin
        if (!slots[i])
          continue;
        check(first[i+1][2:0] == STATUS_PENDING, $sformatf("%s: slot %0d did not read PENDING", what, i));
        expect_status(i + 1, code, what);
      end
    endtask

    // CAN resynchronization clamped to the jump width in every slot, at
    // SJW 0 and 255, a hard synchronization on SOF, and SJW written while
    // disabled and refused while enabled
    static task test_jump_width();
      can_link_t c [SLOTS];
      int        lines [SLOTS];
      int        bit_lens [SLOTS];
      int        points [SLOTS];
      int        widths [SLOTS];
      int        refused;
      int        accepted;
      counts_t   base;
      int        mark;

      reset_all();
      lines = '{1, 18, 19, 15};
      bit_lens = '{64, 48, 96, 128};
      points = '{40, 30, 56, 72};
      widths = '{1, 1, 2, 3};
      for (int i = 0; i < SLOTS; i++) begin
        setup[i] = can_setup(lines[i], bit_lens[i], points[i], widths[i]);
        c[i] = '{lines[i], real'(bit_lens[i])};
        add_pattern(i, 0, 16'h0000, 16'h0000);
        add_pattern(i, 2, 16'h0000, 16'h0000);
      end
      configure(4'b1111, 4'b1111, 0, 4'b1111);

      // Edges beyond, at and within 16 x SJW samples, late and early
      progress("edges beyond, at and within the jump width");
      mark = trig_cycle_log.size();
      base = counts_now();
      for (int i = 0; i < SLOTS; i++) begin
        int n;
        int sp;
        int jump;
        n = bit_lens[i];
        sp = points[i];
        jump = 16 * widths[i];
        can_idle(c[i], 12);
        jump_reference(i, c[i], widths[i]);
        jump_frame(i, c[i], widths[i], jump + (sp - jump) / 2, 32'h101);
        jump_frame(i, c[i], widths[i], jump, 32'h102);
        jump_frame(i, c[i], widths[i], jump / 2, 32'h103);
        jump_frame(i, c[i], widths[i], -(jump + (n - sp - jump) / 2), 32'h104);
        jump_frame(i, c[i], widths[i], -jump, 32'h105);
        jump_frame(i, c[i], widths[i], -jump / 2, 32'h106);
      end
      jump_settle(base, mark, 4'b1111, 8, "jump width");

      // A write while enabled is refused, and the old jump width holds
      refused = wrong_expectation ? STATUS_DONE : STATUS_REFUSED_ENABLED;
      accepted = wrong_expectation ? STATUS_REFUSED_ENABLED : STATUS_DONE;
      progress("SJW 255 written to enabled slots");
      jump_write(4'b1111, 5, 255, refused, "SJW written to an enabled slot");
      mark = trig_cycle_log.size();
      base = counts_now();
      for (int i = 0; i < SLOTS; i++) begin
        int jump;
        jump = 16 * widths[i];
        jump_frame(i, c[i], widths[i], jump + (points[i] - jump) / 2, 32'h111);
        jump_frame(i, c[i], widths[i], -(jump + (bit_lens[i] - points[i] - jump) / 2), 32'h112);
      end
      jump_settle(base, mark, 4'b1111, 2, "refused SJW");

      // SJW 0 and 255 written while disabled. With SJW 0 revision B never
      // resynchronizes, so the hard synchronization alone places every
      // sample point of the frame.
      for (int k = 0; k < 2; k++) begin
        int width;
        width = (k == 0) ? 0 : 255;
        progress($sformatf("SJW %0d written to disabled slots", width));
        jump_write(4'b1111, 0, 0, STATUS_DONE, "disable");
        jump_write(4'b1111, 5, width, accepted, "SJW written to a disabled slot");
        jump_write(4'b1111, 0, 1, STATUS_DONE, "enable");
        mark = trig_cycle_log.size();
        base = counts_now();
        for (int i = 0; i < SLOTS; i++) begin
          widths[i] = width;
          can_idle(c[i], 12);
          jump_reference(i, c[i], width);
          jump_frame(i, c[i], width, points[i] - 8, 32'h121);
          jump_frame(i, c[i], width, -(bit_lens[i] - points[i] - 8), 32'h122);
        end
        jump_settle(base, mark, 4'b1111, 4, $sformatf("SJW %0d", width));
      end

      // SJW 255 binds only on an error above 4080 samples, which needs bits
      // of over 4096 samples. Slot 0 alone takes one such frame. The idle
      // that ends WAIT_IDLE drains before the frame is queued, so that the
      // frame fits the stimulus buffer.
      progress("SJW 255 against an edge 4100 samples late, slot 0 at 4200 samples per bit");
      jump_write(4'b0001, 0, 0, STATUS_DONE, "disable");
      jump_write(4'b0001, 3, 4200, STATUS_DONE, "BIT_LEN");
      jump_write(4'b0001, 4, 4150, STATUS_DONE, "SAMPLE_PT");
      jump_write(4'b0001, 0, 1, STATUS_DONE, "enable");
      setup[0].bit_len = 4200;
      setup[0].sample_pt = 4150;
      c[0].bit_samples = 4200.0;
      mark = trig_cycle_log.size();
      base = counts_now();
      can_idle(c[0], 12);
      wait_traffic_done();
      jump_frame(0, c[0], 255, 4100, 32'h131);
      jump_settle(base, mark, 4'b0001, 1, "SJW 255 at 4200 samples per bit");
    endtask

    // Two late edges in a row, each within the sample point, in every
    // slot. Revision A takes each whole. Revision B clamps the first, so
    // the second finds the phase past the sample point: the stretched
    // recessive bit is sampled twice and the frame is lost. Each revision
    // is checked against its own model, and the records are listed so that
    // the logs of the two revisions can be compared.
    static task test_jump_split();
      can_link_t  c [SLOTS];
      int         lines [SLOTS];
      int         bit_lens [SLOTS];
      int         points [SLOTS];
      int         widths [SLOTS];
      int         first_late [SLOTS];
      int         second_late [SLOTS];
      int         mark;
      counts_t    base;
      counts_t    got;
      bit         lost;

      reset_all();
      lines = '{1, 18, 19, 15};
      bit_lens = '{64, 48, 96, 128};
      points = '{40, 30, 56, 72};
      widths = '{1, 1, 1, 2};
      first_late = '{36, 28, 50, 70};
      second_late = '{36, 26, 40, 60};
      for (int i = 0; i < SLOTS; i++) begin
        setup[i] = can_setup(lines[i], bit_lens[i], points[i], widths[i]);
        c[i] = '{lines[i], real'(bit_lens[i])};
      end
      configure(4'b1111, 4'b1111, 0, 4'b1111);

      progress("two late edges in a row");
      mark = record_log.size();
      base = counts_now();
      for (int i = 0; i < SLOTS; i++) begin
        can_idle(c[i], 12);
        for (int k = 0; k < 2; k++) begin
          can_frame_t f;
          bit         stream [$];
          int         stretch [int];
          int         edge_1;
          int         edge_2;
          f = can_frame(0, 32'h5A0 + 16 * i + k, 0, 3);
          f.data[1] = (k == 0) ? 8'h9C : 8'h4E;
          can_bits(f, stream);
          edge_1 = can_field_end(f, stream, 2) + 1;
          while ((edge_1 < stream.size()) && !(stream[edge_1-1] && !stream[edge_1]))
            edge_1++;
          edge_2 = edge_1 + 1;
          while ((edge_2 < stream.size()) && !(stream[edge_2-1] && !stream[edge_2]))
            edge_2++;
          if (edge_2 >= stream.size())
            fail($sformatf("slot %0d: frame %0d has no two falling edges after data byte 0", i, k));
          stretch[edge_1-1] = first_late[i];
          stretch[edge_2-1] = second_late[i];
          void'(can_send_stretched(c[i], stream, stretch));
          can_idle(c[i], 14);
          progress($sformatf("slot %0d, SJW %0d: edges at bits %0d and %0d, %0d and %0d samples late", i, widths[i],
                             edge_1, edge_2, first_late[i], second_late[i]));
        end
      end
      wait_traffic_done();
      wait_records_drained();
      got = counts_since(base);

      // List the records of each slot
      for (int i = 0; i < SLOTS; i++) begin
        string line;
        line = "";
        for (int k = mark; k < record_log.size(); k++) begin
          bit [31:0] r;
          string flag;
          r = record_log[k];
          if (r[31:29] != 3'(i))
            continue;
          flag = r[24] ? " err" : "";
          case (int'(r[28:27]))
            KIND_FIELD: line = {line, $sformatf(" field %0d %h%s", r[23:16], r[15:0], flag)};
            KIND_END: line = {line, $sformatf(" end %0d", r[15:0])};
            KIND_ERROR: line = {line, $sformatf(" error %0d", r[15:0])};
            default: line = {line, $sformatf(" lost %0d", r[15:0])};
          endcase
        end
        progress($sformatf("revision %s, slot %0d records:%s", revision_b ? "B" : "A", i, line));
      end

      lost = revision_b ^ wrong_expectation;
      for (int i = 0; i < SLOTS; i++) begin
        if (lost)
          check((got.records[i][KIND_END] == 0) && (got.records[i][KIND_ERROR] == 2),
                $sformatf("slot %0d closed %0d frames with an ERROR record, expected both", i,
                          got.records[i][KIND_ERROR]));
        else
          check((got.records[i][KIND_END] == 2) && (got.records[i][KIND_ERROR] == 0),
                $sformatf("slot %0d closed %0d frames with an END record, expected both", i,
                          got.records[i][KIND_END]));
      end
    endtask

    // SPI modes and word lengths, two slaves on one bus, a select edge in
    // the first word that a slot decodes, select levels of two samples, and
    // a select activation while a transfer holds a bit. Covers m3 (select
    // edges in the word of a sampled bit, in both orders) and S2 (a 300-word
    // transfer, indices past 255).
    static task test_spi();
      bit [47:0] frames [SEGMENTS];
      spi_link_t p [SLOTS];
      counts_t   base;
      counts_t   got;
      int        words [$];
      int        hits_255;

      reset_all();
      setup[0] = spi_setup(8, 9, 10, 0, 1, 1, 1, 12);
      setup[1] = spi_setup(11, 12, 14, 1, 0, 0, 0, 16);
      setup[2] = spi_setup(2, 3, 4, 0, 0, 0, 0, 4);
      setup[3] = spi_setup(11, 12, 13, 1, 0, 0, 0, 8);
      add_pattern(2, 0, 16'h000F, 16'h000A);
      add_pattern(2, 255, 16'h000F, 16'h0005);
      add_pattern(0, 0, 16'h0FFF, 16'h0ABC);
      add_pattern(1, 1, 16'hFFFF, 16'hBEEF);
      add_pattern(3, 0, 16'h00FF, 16'h005A);
      configure(4'b1111, 4'b1111, 0, 4'b1111);
      ready_mode = READY_HIGH;
      p[0] = '{8, 9, 10, 0, 1, 1, 1, 12, 8};
      p[1] = '{11, 12, 14, 1, 0, 0, 0, 16, 9};
      p[2] = '{2, 3, 4, 0, 0, 0, 0, 4, 8};
      p[3] = '{11, 12, 13, 1, 0, 0, 0, 8, 8};

      // Fields past 255 never hit and never alias index 0 or 255
      progress("300-word transfer");
      for (int k = 0; k < 300; k++)
        words.push_back((k == 255) || (k == 257) || (k == 299) ? 4'h5 : ((k == 0) || (k == 256) || (k == 260)) ? 4'hA : 4'h3);
      spi_gap(p[2], 16);
      spi_transfer(p[2], words);
      spi_gap(p[2], 16);
      base = counts_now();
      wait_traffic_done();
      wait_records_drained();
      got = counts_since(base);
      check(got.trig[2] == 2, $sformatf("300-word transfer raised %0d triggers, expected 2", got.trig[2]));
      check(got.fields[2] == 300, "300-word transfer lost fields");
      hits_255 = 0;
      foreach (record_log[k])
        if ((record_log[k][31:29] == 2) && (record_log[k][28:27] == KIND_FIELD) && record_log[k][25])
          check((record_log[k][23:16] == 8'd255) && !record_log[k][26], "field past 255 with a wrong index or a hit");
        else if ((record_log[k][31:29] == 2) && (record_log[k][28:27] == KIND_END))
          check(record_log[k][15:0] == 16'd300, "END of the 300-word transfer has the wrong count");

      // Select edge, then the first sampling edge 3 samples later
      progress("select edges sharing a word with a sampled bit");
      for (int k = 0; k < 4; k++) begin
        longint t;
        spi_align(p[0]);
        t = line_end(8);
        spi_hold(p[0], 0, 0, 0, int'((8 + k - ((t + 1) % 8)) % 8) + 8);
        spi_transfer(p[0], '{(k % 2) ? 12'hABD : 12'hABC, 12'h123}, 3, 3);
        spi_gap(p[0], 20);
      end

      // Select 3 samples before the first sampling edge; stray sampling
      // edges 3 samples after a deselect and 3 samples before a select
      for (int k = 0; k < 4; k++) begin
        longint t;
        spi_align(p[2]);
        t = line_end(2);
        spi_hold(p[2], 0, 0, 0, int'((8 + k - ((t + 1) % 8)) % 8) + 8);
        spi_transfer(p[2], '{4'hA, 4'h3}, 3, 12);
        spi_hold(p[2], 0, 0, 0, 2);
        spi_hold(p[2], 1, 0, 0, 8);
        spi_hold(p[2], 0, 0, 0, 10 + k);
        spi_hold(p[2], 1, 0, 0, 3);
        spi_hold(p[2], 1, 1, 1, 6);
        for (int b = 3; b >= 0; b--) begin
          spi_hold(p[2], 0, 4'hA >> b, 1, 8);
          spi_hold(p[2], 1, 4'hA >> b, 1, 8);
        end
        spi_hold(p[2], 0, 0, 1, 8);
        spi_hold(p[2], 0, 0, 0, 20);
      end

      // Unfinished words, two slaves on one bus, glitches on every line
      progress("shared bus, unfinished words and glitches");
      for (int k = 0; k < 6; k++) begin
        lines_align('{11, 12, 13, 14});
        spi_transfer(p[1], '{16'hBEEF, 16'hBEEF, 16'h0001}, 10, 10, (k % 2) ? 5 : 0);
        lines_align('{11, 12, 13, 14});
        spi_transfer(p[3], '{8'h5A, 8'hA5}, 10, 10);
        lines_align('{11, 12, 13, 14});
        line_glitch(11, line_end(11) - 150 - k);
        line_glitch(12, line_end(12) - 60 - 3 * k);
        line_glitch(13, line_end(13) - 40 - k);
        line_glitch(14, line_end(14) - 200 - k);
      end
      spi_traffic(p[0], sample_base + 8 * 2000, '{12'hABC});
      base = counts_now();
      wait_traffic_done();
      wait_records_drained();
      got = counts_since(base);
      show_counts("spi", got);
      for (int i = 0; i < SLOTS; i++)
        check(got.trig[i] > 0, $sformatf("slot %0d never hit", i));
      check(got.records[1][KIND_END] == 6, "slot 1 lost an END record");
      check(got.fields[1] == 15, $sformatf("slot 1 recorded %0d fields, expected 15", got.fields[1]));

      // Select edge at sample 0 of the first word that a slot decodes, with
      // a sampling edge 3 samples later. The decoder still waits for select
      // to go inactive, so that transfer is not decoded. Each slot takes
      // the edge one word early, on time and one word late in turn, and
      // every later transfer starts 3 samples before its first bit.
      progress("select edge in the first decoded word");
      frames_clear(frames);
      for (int i = 0; i < SLOTS; i++)
        frames[i+1] = frame_config(0, 32'h0);
      ring_transfer(frames);
      p[0] = '{2, 3, 4, 0, 0, 1, 0, 8, 8};
      p[1] = '{8, 9, 10, 1, 0, 0, 1, 8, 8};
      p[2] = '{11, 12, 13, 0, 0, 0, 1, 4, 8};
      p[3] = '{14, 15, 16, 1, 0, 1, 0, 12, 9};
      for (int i = 0; i < SLOTS; i++) begin
        setup[i] = spi_setup(p[i].sclk, p[i].data, p[i].select, p[i].cpol, p[i].cpha, p[i].ss_high,
                             p[i].lsb_first, p[i].bits);
        add_pattern(i, 0, 16'h0000, 16'h0000);
        spi_gap(p[i], 16);
      end
      configure(4'b1111, 4'b1111, 0, 4'b0000);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      base = counts_now();
      for (int round = 0; round < 3; round++) begin
        realtime update;
        longint  first_word;
        update = ring_update_edge($realtime + 1000.0 * clk_period_ns);
        first_word = clk_edge_after(update) + 4;
        for (int i = 0; i < SLOTS; i++) begin
          longint select_at;
          int     mask;
          select_at = 8 * (first_word + (round + i) % 3 - 1) - 1;
          mask = (1 << p[i].bits) - 1;
          spi_align(p[i]);
          spi_gap(p[i], int'(select_at - line_end(p[i].sclk)));
          spi_transfer(p[i], '{16'hA5C3 & mask, 16'h5A3C & mask}, 3, 12);
          spi_gap(p[i], 24);
          spi_transfer(p[i], '{16'h0F96 & mask}, 3, 12);
          spi_gap(p[i], 24);
          frames[i+1] = frame_config(0, 32'h1);
        end
        ring_transfer_at(frames, $realtime + 1000.0 * clk_period_ns);
        wait_traffic_done();
        for (int i = 0; i < SLOTS; i++)
          frames[i+1] = frame_config(0, 32'h0);
        ring_transfer(frames);
      end
      wait_records_drained();
      got = counts_since(base);
      show_counts("first decoded word", got);
      for (int i = 0; i < SLOTS; i++) begin
        check(got.records[i][KIND_END] == 4, $sformatf("slot %0d wrote %0d END records, expected 4", i,
                                                       got.records[i][KIND_END]));
        check(got.fields[i] == 5, $sformatf("slot %0d recorded %0d fields, expected 5", i, got.fields[i]));
      end

      // Select active for two samples on an idle bus, with a sampling edge
      // nowhere or at each sample of the word in turn. The activation at
      // sample 1 and the deactivation at sample 3 give an empty transfer,
      // whose END is committed at edge n+10 for word n.
      progress("select active for two samples");
      frames_clear(frames);
      for (int i = 0; i < SLOTS; i++)
        frames[i+1] = frame_config(0, 32'h1);
      ring_transfer(frames);
      wait_cycles(20);
      ready_mode = READY_HIGH;

      // Allow one short select level per slot and pulse
      limit_notes_allowed += 9 * SLOTS;
      for (int clock_at = -1; clock_at < 8; clock_at++) begin
        longint at;
        int     mark;

        // Queue the pulse on every slot
        lines_align('{2, 3, 4, 8, 9, 10, 11, 12, 13, 14, 15, 16});
        at = (line_end(2) + 7) / 8 * 8 + 16;
        mark = record_log.size();
        for (int i = 0; i < SLOTS; i++)
          spi_select_pulse(p[i], at, clock_at);

        // Check the empty transfer's END
        wait_until_cycle(at / 8 + 24);
        for (int i = 0; i < SLOTS; i++)
          check(slot_records(i, mark) == "END 0",
                $sformatf("slot %0d, select active at samples 1 and 2 of word %0d, sampling edge at %0d: records %s by cycle %0d, expected END 0 (Processing order within a word)",
                          i, at / 8, clock_at, slot_records(i, mark), at / 8 + 24));
      end

      // Select inactive for two samples inside a transfer. The deactivation
      // at sample 1 ends the transfer and the activation at sample 3 starts
      // the next one, whose two words end with the final deselect.
      progress("select inactive for two samples");

      // Allow one short select level per slot and gap
      limit_notes_allowed += 9 * SLOTS;
      for (int clock_at = -1; clock_at < 8; clock_at++) begin
        longint at;
        int     mark;

        // Queue the two transfers on every slot
        lines_align('{2, 3, 4, 8, 9, 10, 11, 12, 13, 14, 15, 16});
        at = (line_end(2) + 7) / 8 * 8 + 256;
        mark = record_log.size();
        for (int i = 0; i < SLOTS; i++)
          spi_select_gap(p[i], at, clock_at, 16'h0F96, '{16'hA5C3, 16'h5A3C});

        // Check the END at the gap, then the second transfer
        wait_until_cycle(at / 8 + 21);
        for (int i = 0; i < SLOTS; i++)
          check(slot_records(i, mark) == "FIELD END 1",
                $sformatf("slot %0d, select inactive at samples 1 and 2 of word %0d, sampling edge at %0d: records %s by cycle %0d, expected FIELD END 1",
                          i, at / 8, clock_at, slot_records(i, mark), at / 8 + 21));
        mark = record_log.size();
        wait_traffic_done();
        for (int i = 0; i < SLOTS; i++)
          check(slot_records(i, mark) == "FIELD FIELD END 2",
                $sformatf("slot %0d, select inactive at samples 1 and 2 of word %0d, sampling edge at %0d: records %s after the gap, expected FIELD FIELD END 2 (a transfer starts again at sample 3, Processing order within a word)",
                          i, at / 8, clock_at, slot_records(i, mark)));
      end

      // Select inactive, active and inactive again in one word, one bit into
      // the second word of a transfer. The decoder sees the end at sample 1
      // and a new start at sample 3 but not the second end, so the new
      // transfer stays open with select inactive. None of the sampling
      // edges that follow may take a bit.
      progress("select inactive, active and inactive again in one word");

      // Allow two short select levels per slot
      limit_notes_allowed += 2 * SLOTS;
      begin
        longint at;
        int     mark;

        // Queue the transfer and the later sampling edges on every slot
        lines_align('{2, 3, 4, 8, 9, 10, 11, 12, 13, 14, 15, 16});
        at = (line_end(2) + 7) / 8 * 8 + 256;
        mark = record_log.size();
        for (int i = 0; i < SLOTS; i++)
          spi_select_recheck(p[i], at, 16'h5A3C);

        // Check for the first word's FIELD and END only
        wait_traffic_done();
        for (int i = 0; i < SLOTS; i++)
          check(slot_records(i, mark) == "FIELD END 1",
                $sformatf("slot %0d, select inactive at samples 0, 1 and from 4 of word %0d, active at 2 and 3, then %0d sampling edges: records %s, expected FIELD END 1 (no bit is taken while select is inactive, SPI)",
                          i, at / 8, p[i].bits + 1, slot_records(i, mark)));
      end

      // Select active again while a transfer holds one bit. As in the case
      // before, the decoder misses the second deactivation of a word, but
      // here a bit is taken at the activation between them. The next
      // activation must start a transfer at index 0 with no bits, or the
      // stale bit ends up in the next word.
      progress("select active again while a transfer holds a bit");

      // Switch every slot to 5-bit words, keeping its lanes, polarities and
      // bit order. The disable drops the transfer that the case before left
      // open, with no END record.
      frames_clear(frames);
      for (int i = 0; i < SLOTS; i++)
        frames[i+1] = frame_config(0, 32'h0);
      ring_transfer(frames);
      for (int i = 0; i < SLOTS; i++) begin
        p[i].bits = 5;
        setup[i].spi_bits = 5;
      end
      configure(4'b1111, 4'b1111, 0, 4'b1111);

      // Allow two short select levels per slot
      limit_notes_allowed += 2 * SLOTS;
      begin
        longint at;
        int     mark;

        // Queue both transfers on every slot. The words go out by value, so
        // slots that take the least significant bit first record the same
        // words.
        lines_align('{2, 3, 4, 8, 9, 10, 11, 12, 13, 14, 15, 16});
        at = (line_end(2) + 7) / 8 * 8 + 256;
        mark = record_log.size();
        for (int i = 0; i < SLOTS; i++)
          spi_select_restart(p[i], at, 5'h16, 5'h0B);

        // Check that the second word holds none of the stale bit
        wait_traffic_done();
        for (int i = 0; i < SLOTS; i++) begin
          check(slot_records(i, mark) == "FIELD END 1 FIELD END 1",
                $sformatf("slot %0d, select inactive at samples 0, 1 and from 4 of word %0d with a bit at 3, active again at sample 0 of word %0d: records %s, expected FIELD END 1 FIELD END 1 (a select edge starts a transfer, SPI)",
                          i, at / 8, at / 8 + 5, slot_records(i, mark)));
          check(slot_fields(i, mark) == "index 0 word 0016, index 0 word 000b",
                $sformatf("slot %0d, select inactive at samples 0, 1 and from 4 of word %0d with a bit at 3, active again at sample 0 of word %0d: fields %s, expected index 0 word 0016, index 0 word 000b (a select edge starts a transfer with field index 0 and no bits, SPI)",
                          i, at / 8, at / 8 + 5, slot_fields(i, mark)));
        end
      end

      // Filtered select active at samples 0 to 2 of every word from before
      // the enable on. The activation at sample 0 of the first decoded word
      // starts nothing, but WAIT_IDLE ends at sample 3, so the activation at
      // sample 0 of the next word starts a transfer. Its second activation,
      // at sample 6, is not seen.
      progress("select active at samples 0 to 2 of the first decoded word");

      // Switch every slot to active-high select, clock phase 0, the most
      // significant bit first and 5-bit words, keeping its lanes
      frames_clear(frames);
      for (int i = 0; i < SLOTS; i++)
        frames[i+1] = frame_config(0, 32'h0);
      ring_transfer(frames);
      for (int i = 0; i < SLOTS; i++) begin
        p[i] = '{p[i].sclk, p[i].data, p[i].select, 0, 0, 1, 0, 5, 8};
        setup[i] = spi_setup(p[i].sclk, p[i].data, p[i].select, 0, 0, 1, 0, 5);
      end
      configure(4'b1111, 4'b1111, 0, 4'b0000);

      // Allow four short select levels per slot
      limit_notes_allowed += 4 * SLOTS;
      begin
        realtime update;
        longint  first_word;
        longint  start;
        int      mark;

        // Queue short select levels up to the first decoded word, then
        // raw select active at samples 0, 1 and from 5 of the next word
        update = ring_update_edge($realtime + 1000.0 * clk_period_ns);
        first_word = clk_edge_after(update) + 4;
        lines_align('{2, 3, 4, 8, 9, 10, 11, 12, 13, 14, 15, 16});
        start = line_end(2) / 8 + 1;
        mark = record_log.size();
        for (int i = 0; i < SLOTS; i++) begin
          spi_short_selects(p[i], start, first_word);
          line_hold(p[i].select, p[i].ss_high, 2);
          line_hold(p[i].select, !p[i].ss_high, 3);
          line_hold(p[i].select, p[i].ss_high, 27);
          line_hold(p[i].select, !p[i].ss_high, 64);
          spi_align(p[i]);
          frames[i+1] = frame_config(0, 32'h1);
        end

        // Enable every slot while the short levels go on
        ring_transfer_at(frames, $realtime + 1000.0 * clk_period_ns);

        // Check for the second word's END only
        wait_traffic_done();
        wait_records_drained();
        for (int i = 0; i < SLOTS; i++)
          check(slot_records(i, mark) == "END 0",
                $sformatf("slot %0d, filtered select 1, 1, 1, 0, 0, 0, 0, 0 in word %0d, the first decoded one, and 1, 1, 1, 0, 0, 0, 1, 1 in word %0d: records %s, expected END 0 for word %0d (the decoder enters IDLE at the first sample at which select is inactive, SPI)",
                          i, first_word, first_word + 1, slot_records(i, mark), first_word + 1));
      end

      // The same short select levels, active low, go on for 40 words after
      // the first decoded word, and each of those words gives an empty
      // transfer. The 5-bit transfer that follows starts at its activation
      // at sample 0.
      progress("select active at samples 0 to 2 of 41 words from the enable on");

      // Switch every slot to active-low select
      frames_clear(frames);
      for (int i = 0; i < SLOTS; i++)
        frames[i+1] = frame_config(0, 32'h0);
      ring_transfer(frames);
      for (int i = 0; i < SLOTS; i++) begin
        p[i].ss_high = 0;
        setup[i].ss_high = 0;
      end
      configure(4'b1111, 4'b1111, 0, 4'b0000);

      // Allow 82 short select levels per slot: one in the first decoded
      // word, two in each later short one and one at the transfer's start
      limit_notes_allowed += 82 * SLOTS;
      begin
        realtime update;
        longint  first_word;
        longint  start;
        longint  first_edge;
        int      mark;
        string   expected;

        // Queue short select levels up to 40 words after the first decoded
        // word, then keep select active and send 1, 0, 1, 1, 0
        update = ring_update_edge($realtime + 1000.0 * clk_period_ns);
        first_word = clk_edge_after(update) + 4;
        lines_align('{2, 3, 4, 8, 9, 10, 11, 12, 13, 14, 15, 16});
        start = line_end(2) / 8 + 1;
        first_edge = 8 * (first_word + 41) + 12;
        mark = record_log.size();
        for (int i = 0; i < SLOTS; i++) begin
          spi_short_selects(p[i], start, first_word + 40);
          for (int k = 0; k < 5; k++)
            spi_clock_edge(p[i], first_edge + 16 * k, spi_bit_of(p[i], 5'h16, k));
          line_pad(p[i].select, first_edge + 16 * 4 + 12);
          line_hold(p[i].select, !p[i].ss_high, 64);
          spi_align(p[i]);
          frames[i+1] = frame_config(0, 32'h1);
        end

        // Enable every slot while the short levels go on
        ring_transfer_at(frames, $realtime + 1000.0 * clk_period_ns);

        // Check that the word after the first decoded one ends a transfer
        wait_until_cycle(first_word + 25);
        for (int i = 0; i < SLOTS; i++)
          check(slot_records(i, mark).substr(0, 4) == "END 0",
                $sformatf("slot %0d, filtered select active at samples 0 to 2 of every word from before the enable on, first decoded word %0d: records %s by cycle %0d, expected END 0 for word %0d first (the decoder enters IDLE at the first sample at which select is inactive, SPI)",
                          i, first_word, slot_records(i, mark), first_word + 25, first_word + 1));

        // Check every empty transfer, then the 5-bit one
        wait_traffic_done();
        wait_records_drained();
        expected = "";
        for (int k = 0; k < 40; k++)
          expected = {expected, "END 0 "};
        expected = {expected, "FIELD END 1"};
        for (int i = 0; i < SLOTS; i++) begin
          check(slot_records(i, mark) == expected,
                $sformatf("slot %0d, filtered select active at samples 0 to 2 of words %0d to %0d, the first decoded one first, then 1, 0, 1, 1, 0 from an activation at sample 0 of word %0d: records %s, expected END 0 for each of words %0d to %0d, then FIELD END 1 (the decoder enters IDLE at the first sample at which select is inactive, SPI)",
                          i, first_word, first_word + 40, first_word + 41, slot_records(i, mark), first_word + 1,
                          first_word + 40));
          check(slot_fields(i, mark) == "index 0 word 0016",
                $sformatf("slot %0d, 1, 0, 1, 1, 0 from an activation at sample 0 of word %0d, after short select levels up to word %0d: fields %s, expected index 0 word 0016 (a select edge starts a transfer with field index 0 and no bits, SPI)",
                          i, first_word + 41, first_word + 40, slot_fields(i, mark)));
        end
      end
    endtask

    // I2C enabled in mid-transaction, NACK, unfinished bytes, glitches, an
    // SCL dropout after a START and two records due at one commit edge.
    // Covers S1 (enabled on an idle bus) and m3 (STOP and repeated START 3
    // samples after a bit).
    static task test_i2c();
      bit [47:0] frames [SEGMENTS];
      i2c_link_t q;
      i2c_link_t q2;
      counts_t   base;
      counts_t   got;
      longint    rise;
      longint    t;
      int        records_before;
      int        scl_rises [3] = '{-1, 0, 2};
      string     restart_shapes [4] = '{"SCL high", "the ninth bit at sample 0", "a bit between",
                                        "a bit between from WAIT_START"};
      string     restart_records [4] = '{"FIELD END 1 END 0", "FIELD END 1 LOST 1", "FIELD END 1 END 0", "END 0"};

      reset_all();
      setup[0] = i2c_setup(11, 12);
      setup[1] = i2c_setup(5, 6);
      setup[2] = i2c_setup(5, 6);
      setup[3] = i2c_setup(5, 6);
      add_pattern(3, 0, 16'h01FF, 16'h00A0);
      add_pattern(1, 0, 16'h01FF, 16'h00A1);
      add_pattern(2, 2, 16'h00FF, 16'h0077);
      add_pattern(0, 0, 16'h01FF, 16'h0144);
      add_pattern(0, 1, 16'h01FF, 16'h0181);
      configure(4'b1111, 4'b1111, 0, 4'b1001);
      ready_mode = READY_RANDOM;
      ready_percent = 75;
      q = '{5, 6, 4};
      q2 = '{11, 12, 6};

      // First transaction after an enable on an idle bus
      progress("enable on an idle bus");
      i2c_idle(q, 64);
      i2c_transaction(q, 8'hA0, '{8'h10, 8'h77}, 1);
      i2c_idle(q, 32);
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      check((got.fields[3] == 3) && (got.trig[3] == 1) && (got.records[3][KIND_END] == 1),
            "the first transaction after the enable was not decoded from its START");

      // Enable slots 1 and 2 in the middle of a long transaction
      progress("enable in mid-transaction");
      i2c_idle(q, 8 * 800);
      t = line_end(5);
      i2c_transaction(q, 8'hA0, '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12}, 0);
      i2c_transaction(q, 8'hA1, '{8'h77, 8'h77, 8'h77}, 1);
      i2c_idle(q, 32);
      base = counts_now();
      frames_clear(frames);
      frames[2] = frame_config(0, 32'h1);
      frames[3] = frame_config(0, 32'h1);
      ring_transfer_at(frames, clk_edge_time((t + 8 * 100) / 8));
      wait_traffic_done();
      got = counts_since(base);
      check((got.fields[1] == 4) && (got.trig[1] == 1), "slot 1 did not start at the repeated START");

      // STOP and repeated START 3 samples after the rising edge of SCL, on
      // both buses
      progress("STOP and repeated START right after a bit");
      for (int k = 0; k < 12; k++) begin
        i2c_link_t bus;
        bus = (k < 6) ? q : q2;
        i2c_start(bus);
        i2c_byte(bus, 8'hA0, 0);
        for (int b = 7; b >= 0; b--)
          void'(i2c_bit(bus, 8'h77 >> b));
        i2c_align(bus);
        t = line_end(bus.scl);
        rise = i2c_bit(bus, k % 2, int'((8 + (k % 3) - ((t + 1 + 2 * bus.quarter) % 8)) % 8));
        line_truncate(bus.scl, rise);
        line_truncate(bus.sda, rise);
        i2c_hold(bus, 1, k % 2, 3);
        i2c_hold(bus, 1, !(k % 2), 8);
        if (k % 2) begin
          i2c_hold(bus, 0, 0, 2);
          i2c_byte(bus, 8'hA1, 0);
          i2c_stop(bus);
        end
        i2c_idle(bus, 24);
      end
      base = counts_now();
      wait_traffic_done();
      got = counts_since(base);
      for (int i = 0; i < SLOTS; i += 3) begin
        check(got.records[i][KIND_END] == 9, $sformatf("slot %0d wrote %0d END records, expected 9", i, got.records[i][KIND_END]));
        check(got.fields[i] == 15, $sformatf("slot %0d recorded %0d fields, expected 15", i, got.fields[i]));
      end

      // Unfinished bytes, NACK and glitches on a second bus
      progress("unfinished bytes, NACK and glitches");
      i2c_idle(q2, 16);
      for (int k = 0; k < 6; k++) begin
        i2c_start(q2);
        i2c_byte(q2, 8'h44, 1);
        for (int b = 0; b < k; b++)
          void'(i2c_bit(q2, b % 2));
        i2c_stop(q2);
        i2c_idle(q2, 20);
        line_glitch(12, line_end(12) - 10);
        i2c_idle(q2, 20);
        i2c_transaction(q2, 8'h44, '{8'h81}, 1);
        line_glitch(11, line_end(11) - 40);
        line_glitch(12, line_end(12) - 100);
        i2c_idle(q2, 20);
      end
      i2c_traffic(q, sample_base + 8 * 2500, '{8'h77});
      base = counts_now();
      wait_traffic_done();
      wait_records_drained();
      got = counts_since(base);
      show_counts("i2c", got);
      check(got.records[0][KIND_END] == 12, "slot 0 lost an END record");
      check(got.trig[0] == 12, $sformatf("slot 0 raised %0d triggers, expected 12", got.trig[0]));

      // SCL drops for two samples right after a START, so that it rises
      // again in the word of the START and that rise is the first bit. The
      // dropout is shorter than the protocol's low time, which the model
      // counts once for each slot on the bus.
      progress("SCL dropout right after a START");
      i2c_idle(q, 16);
      i2c_idle(q2, 16);
      for (int k = 0; k < 8; k++) begin
        i2c_link_t bus;
        longint    t;
        bus = (k % 2) ? q2 : q;
        t = line_end(bus.scl);
        i2c_hold(bus, 1, 1, int'((16 + k / 2 - ((t + 1) % 8)) % 8));
        i2c_hold(bus, 1, 0, 1);
        i2c_hold(bus, 0, 0, 2);
        i2c_hold(bus, 1, 0, 8);
        i2c_byte(bus, 8'hA0, 0);
        i2c_byte(bus, 8'h5C, 1);
        i2c_stop(bus);
        i2c_idle(bus, 24);
      end
      limit_notes_allowed += 4 * 3 + 4;
      base = counts_now();
      wait_traffic_done();
      wait_records_drained();
      got = counts_since(base);
      show_counts("SCL dropout", got);
      for (int i = 0; i < SLOTS; i++) begin
        check(got.records[i][KIND_END] == 4, $sformatf("slot %0d wrote %0d END records, expected 4", i,
                                                       got.records[i][KIND_END]));
        check(got.fields[i] == 8, $sformatf("slot %0d recorded %0d fields, expected 8", i, got.fields[i]));
      end

      // Repeated START 2 samples after the ninth bit's SCL rise and a STOP
      // 8 samples later, all within the protocol limits. The word of the
      // START gives a FIELD and an END and the next word the STOP's END, so
      // two records fall due at one commit edge. The older END is kept, the
      // newer one dropped and counted in a LOST record.
      progress("repeated START after the ninth bit, STOP in the next word");
      for (int k = 0; k < 4; k++) begin
        i2c_link_t bus;
        bus = (k % 2) ? q2 : q;
        i2c_start(bus);
        i2c_byte(bus, 8'hA0, 0);
        for (int b = 7; b >= 0; b--)
          void'(i2c_bit(bus, 8'h5A >> b));
        i2c_align(bus);
        t = line_end(bus.scl);
        rise = i2c_bit(bus, 1, int'((8 + (k / 2) - ((t + 1 + 2 * bus.quarter) % 8)) % 8));
        line_truncate(bus.scl, rise);
        line_truncate(bus.sda, rise);
        i2c_hold(bus, 1, 1, 2);
        i2c_hold(bus, 1, 0, 8);
        i2c_hold(bus, 1, 1, 16);
        i2c_idle(bus, 24);
      end
      records_before = record_log.size();
      base = counts_now();
      wait_traffic_done();
      wait_records_drained();
      got = counts_since(base);
      show_counts("two records due at one edge", got);
      for (int i = 0; i < SLOTS; i++)
        check((got.fields[i] == 4) && (got.records[i][KIND_END] == 2) && (got.records[i][KIND_LOST] == 2),
              $sformatf("slot %0d: %0d fields, %0d END and %0d LOST records, expected 4, 2 and 2", i, got.fields[i],
                        got.records[i][KIND_END], got.records[i][KIND_LOST]));
      for (int k = records_before; k < record_log.size(); k++)
        if (record_log[k][28:27] == KIND_LOST)
          check(record_log[k][15:0] == 16'd1, $sformatf("LOST record %h counts other than one END", record_log[k]));

      // SDA low for two samples with SCL high gives a START at sample 1 and
      // a STOP at sample 3 of one word, so an empty transfer and its END.
      // With SCL rising at sample 0 its bit comes before the START; with
      // SCL rising at sample 2 there is no START and the STOP alone writes
      // nothing. A transaction then follows on an idle decoder.
      progress("START and STOP in one word");
      ready_mode = READY_HIGH;

      // Allow one short SDA level per slot and pulse
      limit_notes_allowed += 3 * SLOTS;
      foreach (scl_rises[v]) begin
        longint at;
        int     mark;
        string  expected;

        // Queue the pulse on both buses, then a transaction
        i2c_idle(q, 16);
        i2c_idle(q2, 16);
        lines_align('{5, 6, 11, 12});
        at = (line_end(5) + 7) / 8 * 8 + 16;
        mark = record_log.size();
        i2c_sda_pulse(q, at, scl_rises[v]);
        i2c_sda_pulse(q2, at, scl_rises[v]);
        i2c_idle(q, 8 * 40);
        i2c_idle(q2, 8 * 40);
        i2c_transaction(q, 8'hA0, '{8'h3C}, 1);
        i2c_transaction(q2, 8'h44, '{8'h3C}, 1);
        i2c_idle(q, 24);
        i2c_idle(q2, 24);

        // Check the pulse's records before the transaction starts
        expected = (scl_rises[v] == 2) ? "none" : "END 0";
        wait_until_cycle(at / 8 + 24);
        for (int i = 0; i < SLOTS; i++)
          check(slot_records(i, mark) == expected,
                $sformatf("slot %0d, SDA low at samples 1 and 2 of word %0d, SCL rise at %0d: records %s by cycle %0d, expected %s (Processing order within a word)",
                          i, at / 8, scl_rises[v], slot_records(i, mark), at / 8 + 24, expected));

        // Check that the transaction alone gives its records
        mark = record_log.size();
        wait_traffic_done();
        for (int i = 0; i < SLOTS; i++)
          check(slot_records(i, mark) == "FIELD FIELD END 2",
                $sformatf("slot %0d, SDA low at samples 1 and 2 of word %0d, SCL rise at %0d: records %s for the next transaction, expected FIELD FIELD END 2 (the STOP returns the decoder to WAIT_START, so the next START is no repeated START)",
                          i, at / 8, scl_rises[v], slot_records(i, mark)));
      end

      // Repeated START at sample 1 and STOP at sample 3 of one word while a
      // transfer of one byte is open, with SCL high throughout. The START
      // writes the END of that byte's transfer and the STOP the END of the
      // empty one, committed one edge later. With the ninth bit's rise at
      // sample 0 the word has three records, so the last END is dropped and
      // counted in a LOST record. A bit between START and STOP changes
      // nothing, and from WAIT_START only the STOP's END is written.
      progress("repeated START and STOP in one word");

      // Allow the short SCL and SDA levels of each shape and slot
      limit_notes_allowed += 6 * SLOTS;
      foreach (restart_shapes[v]) begin
        longint at;
        int     mark;
        bit     ninth_in_word;
        bit     bit_between;
        bit     from_wait_start;
        ninth_in_word = (v == 1);
        bit_between = (v >= 2);
        from_wait_start = (v == 3);

        // Open a transfer of one byte on both buses. When the word gives
        // the ninth bit, SDA stays high from the eighth.
        i2c_idle(q, 16);
        i2c_idle(q2, 16);
        lines_align('{5, 6, 11, 12});
        mark = record_log.size();
        for (int b = 0; b < 2; b++) begin
          i2c_link_t bus;
          bus = b ? q2 : q;
          if (ninth_in_word) begin
            i2c_start(bus);
            for (int k = 7; k >= 0; k--)
              void'(i2c_bit(bus, 8'h5B >> k));
          end else if (!from_wait_start) begin
            i2c_start(bus);
            i2c_byte(bus, 8'h5B, 0);
            i2c_hold(bus, 0, 0, 2);
            i2c_hold(bus, 0, 1, 2 * bus.quarter - 2);
            i2c_hold(bus, 1, 1, 8);
          end
        end

        // Queue the word on both buses, then a transaction
        lines_align('{5, 6, 11, 12});
        at = (line_end(5) + 18) / 8 * 8;
        for (int b = 0; b < 2; b++) begin
          i2c_link_t bus;
          bus = b ? q2 : q;
          if (bit_between)
            i2c_start_bit_stop(bus, at);
          else
            i2c_sda_pulse(bus, at, ninth_in_word ? 0 : -1);
          i2c_idle(bus, 8 * 40);
          i2c_transaction(bus, b ? 8'h44 : 8'hA0, '{8'h3C}, 1);
          i2c_idle(bus, 24);
        end

        // Check the word's records before the transaction starts
        wait_until_cycle(at / 8 + 32);
        for (int i = 0; i < SLOTS; i++)
          check(slot_records(i, mark) == restart_records[v],
                $sformatf("slot %0d, repeated START and STOP in word %0d, %s: records %s by cycle %0d, expected %s (I2C, Records)",
                          i, at / 8, restart_shapes[v], slot_records(i, mark), at / 8 + 32, restart_records[v]));

        // Check that the transaction alone gives its records
        mark = record_log.size();
        wait_traffic_done();
        for (int i = 0; i < SLOTS; i++)
          check(slot_records(i, mark) == "FIELD FIELD END 2",
                $sformatf("slot %0d, repeated START and STOP in word %0d, %s: records %s for the next transaction, expected FIELD FIELD END 2 (the STOP returns the decoder to WAIT_START)",
                          i, at / 8, restart_shapes[v], slot_records(i, mark)));
      end
    endtask

    // Random settings, lines and traffic on all slots, reconfigured twice.
    // Every sample point lies 8 samples or more from both ends of its bit
    // (m2).
    static task test_random();
      uart_link_t u;
      can_link_t  c;
      spi_link_t  p;
      i2c_link_t  q;
      bit [47:0]  frames [SEGMENTS];
      counts_t    base;
      counts_t    got;

      reset_all();
      for (int round = 0; round < 3; round++) begin
        int order [LINES];
        progress($sformatf("round %0d", round));
        for (int l = 0; l < LINES; l++)
          order[l] = l;
        for (int l = LINES - 1; l > 0; l--) begin
          int k;
          int keep;
          k = random_range(0, l);
          keep = order[l];
          order[l] = order[k];
          order[k] = keep;
        end
        if (round > 0) begin
          frames_clear(frames);
          for (int i = 0; i < SLOTS; i++)
            frames[i+1] = frame_config(0, 32'h0);
          ring_transfer(frames);
        end
        for (int i = 0; i < SLOTS; i++) begin
          int protocol;
          int line0;
          int line1;
          int line2;
          protocol = (i + round + random_range(0, 1)) % 4;
          line0 = order[5 * i];
          line1 = order[5 * i + 1];
          line2 = order[5 * i + 2];
          case (protocol)
            PROTOCOL_UART: begin
              int n;
              n = random_range(16, 40);
              setup[i] = uart_setup(line0, n, random_range(8, n - 8), random_range(5, 9), random_range(0, 3), chance(30));
            end
            PROTOCOL_CAN: begin
              int n;
              n = random_range(16, 40);
              setup[i] = can_setup(line0, n, random_range(8, n - 8), random_range(0, 3));
            end
            PROTOCOL_SPI: begin
              setup[i] = spi_setup(line0, line1, line2, chance(50), chance(50), chance(50), chance(50),
                                   random_range(4, 16));
            end
            default: begin
              setup[i] = i2c_setup(line0, line1);
            end
          endcase
          setup[i].rec_en = chance(85);
          for (int k = 0; k < 3; k++)
            add_pattern(i, random_range(0, 4), 16'(1 << random_range(0, 7)) | 16'(1 << random_range(0, 7)),
                        chance(50) ? 16'h0000 : 16'(1 << random_range(0, 3)));
        end
        configure(4'b1111, 4'(random32()) | 4'b0001, chance(50) ? 0 : random_range(1, 40), 4'b1111);
        ready_mode = READY_RANDOM;
        ready_percent = random_range(20, 100);
        for (int i = 0; i < SLOTS; i++) begin
          int line0;
          int line1;
          int line2;
          longint end_time;
          line0 = order[5 * i];
          line1 = order[5 * i + 1];
          line2 = order[5 * i + 2];
          end_time = sample_base + 8 * 2500;
          case (setup[i].protocol)
            PROTOCOL_UART: begin
              u = '{line0, real'(setup[i].bit_len) * (0.99 + 0.0001 * random_range(0, 200)), setup[i].uart_bits,
                    setup[i].uart_parity, setup[i].uart_stop2};
              uart_idle(u, 14.0);
              uart_traffic(u, end_time, '{}, 10);
            end
            PROTOCOL_CAN: begin
              c = '{line0, real'(setup[i].bit_len)};
              can_idle(c, 12);
              can_traffic(c, end_time, 15);
            end
            PROTOCOL_SPI: begin
              p = '{line0, line1, line2, setup[i].cpol, setup[i].cpha, setup[i].ss_high, setup[i].lsb_first,
                    setup[i].spi_bits, random_range(8, 12)};
              spi_gap(p, 16);
              spi_traffic(p, end_time, '{});
            end
            default: begin
              q = '{line0, line1, random_range(4, 6)};
              i2c_idle(q, 16);
              i2c_traffic(q, end_time, '{});
            end
          endcase
        end
        base = counts_now();
        wait_traffic_done();
        got = counts_since(base);
        show_counts($sformatf("round %0d", round), got);
      end
      ready_mode = READY_HIGH;
      wait_records_drained();
      line_sweep(seed % 2);
      edge_sweep(10 * (seed % 2));
    endtask

    // Route the lines to the lanes of every slot in turn, ten routings a
    // run, while every line carries its own UART traffic. SPI slots decode
    // them as they stand and every first field hits, so an edge that a line
    // select moves by one sample shows in trig_pos or in a field word.
    static task line_sweep(int first);
      bit [47:0]  frames [SEGMENTS];
      uart_link_t u;
      counts_t    base;
      counts_t    got;

      progress("line sweep");
      frames_clear(frames);
      for (int i = 0; i < SLOTS; i++)
        frames[i+1] = frame_config(0, 32'h0);
      ring_transfer(frames);
      setup[0] = spi_setup(0, 1, 2, 0, 0, 1, 0, 4);
      setup[1] = spi_setup(0, 1, 2, 1, 1, 1, 1, 5);
      setup[2] = spi_setup(0, 1, 2, 0, 1, 1, 0, 4);
      setup[3] = spi_setup(0, 1, 2, 1, 0, 1, 1, 6);
      for (int i = 0; i < SLOTS; i++)
        add_pattern(i, 0, 16'h0000, 16'h0000);
      configure(4'b1111, 4'b1111, 0, 4'b0000);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      base = counts_now();
      for (int step = 0; step < 10; step++) begin
        int shift;
        shift = 2 * step + first;
        for (int l = 0; l < LINES; l++) begin
          u = '{l, real'(16 + l % 5), 8, 0, 0};
          uart_traffic(u, sample_base + 8 * 2800, '{8'h55, 8'hAA});
        end
        frames_clear(frames);
        for (int i = 0; i < SLOTS; i++)
          frames[i+1] = frame_config(2, {11'd0, 5'((shift + 5 * i + 2) % LINES), 3'd0, 5'((shift + 5 * i + 1) % LINES),
                                         3'd0, 5'((shift + 5 * i) % LINES)});
        ring_transfer(frames);
        for (int i = 0; i < SLOTS; i++)
          frames[i+1] = frame_config(0, 32'h1);
        ring_transfer(frames);
        wait_cycles(800);
        for (int i = 0; i < SLOTS; i++)
          frames[i+1] = frame_config(0, 32'h0);
        ring_transfer(frames);
      end
      wait_traffic_done();
      ready_mode = READY_HIGH;
      wait_records_drained();
      got = counts_since(base);
      show_counts("line sweep", got);
      for (int i = 0; i < SLOTS; i++)
        check(got.trig[i] > 0, $sformatf("slot %0d never hit in the line sweep", i));
    endtask

    // One SPI transfer, mode 0 with select active high, whose sampling edges
    // fall on sample 5 of a word, with data and the final deselect changing
    // one sample later. A line select that moves any of these edges by one
    // sample changes a bit, the first bit or the last bit.
    static function void spi_tight(int sclk, int data, int select, int words [$], int bits);
      longint start;
      int     total;
      lines_align('{sclk, data, select});
      start = line_end(sclk) + 8;
      start += (13 - (start % 8)) % 8;
      total = words.size() * bits;
      line_pad(sclk, start);
      line_pad(select, start);
      line_hold(data, words[0][bits - 1], int'(start - line_end(data)));
      for (int n = 0; n < total; n++) begin
        bit next;
        next = (n + 1 < total) ? words[(n + 1) / bits][bits - 1 - (n + 1) % bits] : 1'b0;
        line_hold(sclk, 1, 8);
        line_hold(sclk, 0, 8);
        line_hold(select, 1, 1);
        line_hold(select, (n + 1 < total), 15);
        line_hold(data, words[n / bits][bits - 1 - n % bits], 1);
        line_hold(data, next, 15);
      end
    endfunction

    // Route line triplets that carry tight SPI transfers (clock, data,
    // select) through the slots, ten routings a run. Twenty routings put
    // most lines in every lane of every slot.
    static task edge_sweep(int first);
      bit [47:0] frames [SEGMENTS];
      counts_t   base;
      counts_t   got;

      progress("edge sweep");
      frames_clear(frames);
      for (int i = 0; i < SLOTS; i++)
        frames[i+1] = frame_config(0, 32'h0);
      ring_transfer(frames);
      for (int i = 0; i < SLOTS; i++) begin
        setup[i] = spi_setup(0, 1, 2, 0, 0, 1, 0, 4);
        add_pattern(i, 0, 16'h0000, 16'h0000);
      end
      configure(4'b1111, 4'b1111, 0, 4'b0000);
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      base = counts_now();
      for (int step = first; step < first + 10; step++) begin
        int phase;
        phase = (step % 5 + 18) % LINES;
        for (int j = 0; j < 6; j++) begin
          int a;
          a = (phase + 3 * j) % LINES;
          while (line_end(a) < sample_base + 8 * 2700)
            spi_tight(a, (a + 1) % LINES, (a + 2) % LINES,
                      '{random_range(0, 15), random_range(0, 15), random_range(0, 15)}, 4);
        end
        frames_clear(frames);
        for (int i = 0; i < SLOTS; i++) begin
          int a;
          a = (phase + 3 * ((i + step / 5) % 6)) % LINES;
          frames[i+1] = frame_config(2, {11'd0, 5'((a + 2) % LINES), 3'd0, 5'((a + 1) % LINES), 3'd0, 5'(a)});
        end
        ring_transfer(frames);
        for (int i = 0; i < SLOTS; i++)
          frames[i+1] = frame_config(0, 32'h1);
        ring_transfer(frames);
        wait_cycles(600);
        for (int i = 0; i < SLOTS; i++)
          frames[i+1] = frame_config(0, 32'h0);
        ring_transfer(frames);
      end
      wait_traffic_done();
      ready_mode = READY_HIGH;
      wait_records_drained();
      got = counts_since(base);
      show_counts("edge sweep", got);
      for (int i = 0; i < SLOTS; i++)
        check(got.fields[i] > 0, $sformatf("slot %0d decoded nothing in the edge sweep", i));
    endtask

    // End of a run
    static task finish_run();
      int total_records;
      total_records = record_log.size();
      progress($sformatf("%0d cycles, %0d triggers, %0d records, %0d ring transfers, %0d mismatches, %0d errors",
                         cycle, trig_total, total_records, ring_transfers, mismatches, errors));
      if (u_model.notes > 0)
        fail($sformatf("stimulus sampled two bits of a slot in one word %0d times", u_model.notes));
      if (u_model.limit_notes > limit_notes_allowed)
        fail($sformatf("stimulus held a level for less than 8 samples %0d times", u_model.limit_notes));
      if ((errors == 0) && (mismatches == 0))
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

  // Watchdog
  initial begin
    #(2.0e6);
    $display("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.272;
    if (!$value$plusargs("scan_en_cycle=%d", scan_en_cycle))
      scan_en_cycle = -1;
    ring_period_ns = 20.0;
    ring_offset_ns = 5.001;
    verbose = $test$plusargs("verbose");
    begin
      string revision;
      revision_b = 0;
      if ($value$plusargs("revision=%s", revision))
        revision_b = (revision == "b") || (revision == "B");
    end

    // Faults for showing that the jump-width checks can fail: the model of
    // the other revision, or expectations of the other revision with the
    // ring outcomes of SJW writes swapped
    model_revision_b = revision_b ^ $test$plusargs("wrong_model");
    wrong_expectation = $test$plusargs("wrong_expectation");

    random_state = 32'h9E3779B9 ^ 32'(seed);
    void'(bench::random32());

    cycle = 0;
    errors = 0;
    mismatches = 0;
    mismatch_cycles = 0;
    limit_notes_allowed = 0;
    judge_clk = 0;
    judge_ring = 0;
    trig_total = 0;
    ring_transfers = 0;
    ring_task_active = 0;
    ring_last_update = 0;
    ring_status_fresh = 0;
    for (int i = 0; i < SLOTS; i++) begin
      trig_count[i] = 0;
      hit_records[i] = 0;
      field_records[i] = 0;
      for (int k = 0; k < 4; k++)
        record_count[i][k] = 0;
    end
    for (int l = 0; l < LINES; l++) begin
      line_level[l] = 1;
      line_tail[l] = 0;
    end
    sample_base = 8;
    sample_data = '1;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    rec_ready = 1;
    ring_din = 0;
    ring_upd = 0;
    rst_n = 1;
    ring_rst_n = 1;
    clk = 0;
    ring_clk = 0;

    $display("sbd_tb: test %s, seed %0d, revision %s, clk %0.3f ns, ring_clk %0.1f ns",
             test_name, seed, revision_b ? "B" : "A", clk_period_ns, ring_period_ns);
    if (model_revision_b != revision_b)
      $display("sbd_tb: the model runs revision %s", model_revision_b ? "B" : "A");
    if (wrong_expectation)
      $display("sbd_tb: the jump-width checks expect wrong values");
    fork
      forever #(clk_period_ns / 2.0) clk = !clk;
      begin
        #(ring_offset_ns);
        forever begin
          ring_clk = 1;
          #(ring_period_ns / 2.0);
          ring_clk = 0;
          #(ring_period_ns / 2.0);
        end
      end
    join_none

    case (test_name)
      "workload": bench::test_workload();
      "resets": bench::test_resets();
      "ring": begin
        bench::test_ring();
        bench::test_pattern_write();
      end
      "records": bench::test_records();
      "enable": bench::test_enable();
      "uart": bench::test_uart();
      "can": bench::test_can();
      "can_resync": begin
        bench::test_can_resync();
        bench::test_jump_width();
        bench::test_jump_split();
      end
      "jump_width": bench::test_jump_width();
      "jump_split": bench::test_jump_split();
      "pattern_write": bench::test_pattern_write();
      "spi": bench::test_spi();
      "i2c": bench::test_i2c();
      "random": bench::test_random();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule
