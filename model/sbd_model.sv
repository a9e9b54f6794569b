`timescale 1ns/1ps

// sbd reference model

package sbd_model_pkg;

  localparam int SLOTS = 4;
  localparam int SEGMENTS = SLOTS + 1;

  localparam int PROTOCOL_UART = 0;
  localparam int PROTOCOL_CAN = 1;
  localparam int PROTOCOL_SPI = 2;
  localparam int PROTOCOL_I2C = 3;

  localparam int KIND_FIELD = 0;
  localparam int KIND_END = 1;
  localparam int KIND_ERROR = 2;
  localparam int KIND_LOST = 3;

  localparam int STATUS_UNKNOWN = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_PENDING = 2;
  localparam int STATUS_REFUSED_BUSY = 3;
  localparam int STATUS_NOT_READY = 4;
  localparam int STATUS_REFUSED_ENABLED = 5;
  localparam int STATUS_ABORTED = 6;

  localparam int ERROR_STUFF = 1;
  localparam int ERROR_CRC = 2;
  localparam int ERROR_FORM = 3;

  // Decoder states
  localparam int ST_WAIT_IDLE = 0;
  localparam int ST_IDLE = 1;
  localparam int ST_GAP = 2;
  localparam int ST_START = 3;
  localparam int ST_DATA = 4;
  localparam int ST_PARITY = 5;
  localparam int ST_STOP = 6;
  localparam int ST_SOF = 7;
  localparam int ST_FRAME = 8;
  localparam int ST_CRC_DELIMITER = 9;
  localparam int ST_ACK = 10;
  localparam int ST_ACK_DELIMITER = 11;
  localparam int ST_EOF = 12;
  localparam int ST_TRANSFER = 13;
  localparam int ST_WAIT_START = 14;

  // CAN frame parts
  localparam int PART_ID = 0;
  localparam int PART_CONTROL = 1;
  localparam int PART_EXTENDED_ID = 2;
  localparam int PART_EXTENDED_CONTROL = 3;
  localparam int PART_DATA = 4;
  localparam int PART_CRC = 5;
  localparam int PART_TAIL_STUFF = 6;

  typedef struct {
    bit        valid;
    bit [15:0] word;
    bit [7:0]  index;
    bit        past;
    bit        err;
    bit [2:0]  pos;
  } field_t;

  typedef struct {
    bit        valid;
    bit [1:0]  kind;
    bit [15:0] word;
  } event_t;

  typedef struct {
    bit [7:0] filt [3];
    bit       level [3];
    int       rise [3];
    int       fall [3];
  } lanes_t;

  typedef struct {
    int protocol;
    bit rec_en;
    int uart_bits;
    int uart_parity;
    bit uart_stop2;
    bit spi_cpol;
    bit spi_cpha;
    bit spi_ss_high;
    bit spi_lsb_first;
    int spi_bits;
    int bit_len;
    int sample_pt;
    int sjw;
  } slot_config_t;

  function automatic slot_config_t unpack_config(bit [31:0] mode, bit [19:0] bit_len,
                                                 bit [19:0] sample_pt, bit [7:0] sjw);
    slot_config_t c;
    c.protocol = int'(mode[1:0]);
    c.rec_en = mode[2];
    c.uart_bits = int'(mode[7:4]);
    c.uart_parity = int'(mode[9:8]);
    c.uart_stop2 = mode[10];
    c.spi_cpol = mode[12];
    c.spi_cpha = mode[13];
    c.spi_ss_high = mode[14];
    c.spi_lsb_first = mode[15];
    c.spi_bits = int'(mode[20:16]);
    c.bit_len = int'(bit_len);
    c.sample_pt = int'(sample_pt);
    c.sjw = int'(sjw);
    return c;
  endfunction

  function automatic bit [14:0] crc15_step(bit [14:0] crc, bit value);
    bit feedback;
    feedback = value ^ crc[14];
    crc = {crc[13:0], 1'b0};
    if (feedback)
      crc = crc ^ 15'h4599;
    return crc;
  endfunction

  // One slot's frame decoder, evaluated sample by sample
  class slot_decoder;
    int state;
    int phase;
    int ones;
    int fields;
    int bits;
    bit [15:0] word;

    int return_state;
    bit [8:0] data;
    bit parity_bit;
    int stops;
    bit framing_err;

    int part;
    int part_len;
    bit run_value;
    int run_len;
    bit stuff_next;
    bit [14:0] crc;
    bit ide;
    bit rtr;
    bit [3:0] dlc;
    int data_left;
    bit crc_err;
    int eof_count;

    field_t fld;
    event_t evt;
    event_t evt_after;
    int sampled;
    int notes;

    function new();
      notes = 0;
      restart(PROTOCOL_UART);
    endfunction

    function void restart(int protocol);
      state = (protocol == PROTOCOL_I2C) ? ST_WAIT_START : ST_WAIT_IDLE;
      phase = 0;
      ones = 0;
      fields = 0;
      bits = 0;
      word = 0;
      return_state = ST_IDLE;
      data = 0;
      stops = 0;
      framing_err = 0;
      stuff_next = 0;
    endfunction

    function void emit_field(bit [15:0] value, bit err, int s);
      if (fld.valid)
        notes++;
      fld.valid = 1;
      fld.word = value;
      fld.index = (fields > 255) ? 8'd255 : 8'(fields);
      fld.past = (fields > 255);
      fld.err = err;
      fld.pos = 3'(s);
      fields++;
    endfunction

    function void emit_event(int kind, bit [15:0] value);
      if (evt.valid)
        notes++;
      evt.valid = 1;
      evt.kind = 2'(kind);
      evt.word = value;
    endfunction

    function bit [15:0] field_count();
      return (fields > 65535) ? 16'hFFFF : 16'(fields);
    endfunction

    // UART bit at its sample point
    function void uart_bit(bit value, int s, slot_config_t c);
      int length;
      bit parity_on;
      bit parity_err;
      parity_on = (c.uart_parity != 0);
      length = 1 + c.uart_bits + (parity_on ? 1 : 0) + (c.uart_stop2 ? 2 : 1);
      case (state)
        ST_WAIT_IDLE: begin
          if (value) begin
            ones++;
            if (ones >= length) begin
              state = ST_IDLE;
              ones = 0;
            end
          end else begin
            ones = 0;
          end
        end
        ST_START: begin
          if (!value) begin
            state = ST_DATA;
            bits = 0;
            data = 0;
            stops = 0;
            framing_err = 0;
          end else begin
            // A false start in GAP keeps the count of 1s sampled before it
            state = return_state;
          end
        end
        ST_DATA: begin
          data[bits] = value;
          bits++;
          if (bits >= c.uart_bits)
            state = parity_on ? ST_PARITY : ST_STOP;
        end
        ST_PARITY: begin
          parity_bit = value;
          state = ST_STOP;
        end
        ST_STOP: begin
          if (!value)
            framing_err = 1;
          stops++;
          if (stops >= (c.uart_stop2 ? 2 : 1)) begin
            parity_err = 0;
            if (parity_on)
              parity_err = ((^data) ^ parity_bit) != (c.uart_parity >= 2);
            emit_field({7'b0, data}, parity_err | framing_err, s);
            ones = 0;
            if (framing_err) begin
              state = ST_WAIT_IDLE;
              fields = 0;
            end else begin
              state = ST_GAP;
            end
          end
        end
        ST_GAP: begin
          if (value) begin
            ones++;
            if (ones >= length) begin
              emit_event(KIND_END, field_count());
              fields = 0;
              ones = 0;
              state = ST_IDLE;
            end
          end else begin
            ones = 0;
          end
        end
        default: ;
      endcase
    endfunction

    function void can_error(int code);
      emit_event(KIND_ERROR, 16'(code));
      state = ST_WAIT_IDLE;
      ones = 0;
      fields = 0;
    endfunction

    function void can_next_part();
      if (data_left > 0) begin
        part = PART_DATA;
        part_len = 8;
      end else begin
        part = PART_CRC;
        part_len = 15;
      end
    endfunction

    // CAN destuffed bit of the stuffed region
    function void can_frame_bit(bit value, int s);
      if (part != PART_CRC)
        crc = crc15_step(crc, value);
      word = {word[14:0], value};
      bits++;
      if (bits < part_len)
        return;
      case (part)
        PART_ID: begin
          ide = word[0];
          rtr = word[1];
          emit_field(word, 0, s);
          if (ide) begin
            part = PART_EXTENDED_ID;
            part_len = 16;
          end else begin
            part = PART_CONTROL;
            part_len = 5;
          end
        end
        PART_CONTROL: begin
          dlc = word[3:0];
          emit_field(word, 0, s);
          data_left = rtr ? 0 : ((dlc > 8) ? 8 : int'(dlc));
          can_next_part();
        end
        PART_EXTENDED_ID: begin
          emit_field(word, 0, s);
          part = PART_EXTENDED_CONTROL;
          part_len = 9;
        end
        PART_EXTENDED_CONTROL: begin
          rtr = word[6];
          dlc = word[3:0];
          emit_field(word, 0, s);
          data_left = rtr ? 0 : ((dlc > 8) ? 8 : int'(dlc));
          can_next_part();
        end
        PART_DATA: begin
          emit_field(word, 0, s);
          data_left--;
          can_next_part();
        end
        PART_CRC: begin
          crc_err = (word[14:0] != crc);
          emit_field({1'b0, word[14:0]}, crc_err, s);
          if (stuff_next)
            part = PART_TAIL_STUFF;
          else
            state = ST_CRC_DELIMITER;
        end
        default: ;
      endcase
      bits = 0;
      word = 0;
    endfunction

    // CAN bit at its sample point
    function void can_bit(bit value, int s);
      case (state)
        ST_WAIT_IDLE: begin
          if (value) begin
            ones++;
            if (ones >= 11) begin
              state = ST_IDLE;
              ones = 0;
            end
          end else begin
            ones = 0;
          end
        end
        ST_SOF: begin
          if (value) begin
            state = ST_IDLE;
          end else begin
            state = ST_FRAME;
            run_value = 0;
            run_len = 1;
            stuff_next = 0;
            crc = crc15_step(15'd0, 1'b0);
            part = PART_ID;
            part_len = 13;
            bits = 0;
            word = 0;
            fields = 0;
            crc_err = 0;
          end
        end
        ST_FRAME: begin
          if (stuff_next) begin
            if (value == run_value) begin
              can_error(ERROR_STUFF);
            end else begin
              run_value = value;
              run_len = 1;
              stuff_next = 0;
              if (part == PART_TAIL_STUFF)
                state = ST_CRC_DELIMITER;
            end
          end else begin
            if (value == run_value) begin
              run_len++;
            end else begin
              run_value = value;
              run_len = 1;
            end
            if (run_len == 5)
              stuff_next = 1;
            can_frame_bit(value, s);
          end
        end
        ST_CRC_DELIMITER: begin
          if (crc_err)
            can_error(ERROR_CRC);
          else if (!value)
            can_error(ERROR_FORM);
          else
            state = ST_ACK;
        end
        ST_ACK: begin
          state = ST_ACK_DELIMITER;
        end
        ST_ACK_DELIMITER: begin
          if (!value) begin
            can_error(ERROR_FORM);
          end else begin
            state = ST_EOF;
            eof_count = 0;
          end
        end
        ST_EOF: begin
          if (!value) begin
            can_error(ERROR_FORM);
          end else begin
            eof_count++;
            if (eof_count == 7) begin
              emit_event(KIND_END, field_count());
              fields = 0;
              state = ST_IDLE;
            end
          end
        end
        default: ;
      endcase
    endfunction

    function bit can_in_frame();
      return (state == ST_SOF) || (state == ST_FRAME) || (state == ST_CRC_DELIMITER) ||
             (state == ST_ACK) || (state == ST_ACK_DELIMITER) || (state == ST_EOF);
    endfunction

    // Phase shift of a CAN resynchronization
    function void can_resync(slot_config_t c, bit revision_b);
      int shift;
      int limit;
      if (phase <= c.sample_pt)
        shift = -phase;
      else
        shift = c.bit_len - phase;
      if (revision_b) begin
        limit = 16 * c.sjw;
        if (shift > limit)
          shift = limit;
        if (shift < -limit)
          shift = -limit;
      end
      phase = phase + shift;
      if (phase == c.bit_len)
        phase = 0;
    endfunction

    function void timed_word(lanes_t ln, slot_config_t c, bit revision_b);
      bit value;
      for (int s = 0; s < 8; s++) begin
        value = ln.filt[0][s];

        // Synchronizing edge
        if (ln.fall[0] == s) begin
          if (c.protocol == PROTOCOL_UART) begin
            if ((state == ST_IDLE) || (state == ST_GAP)) begin
              phase = 0;
              return_state = state;
              state = ST_START;
            end
          end else begin
            if (state == ST_IDLE) begin
              phase = 0;
              state = ST_SOF;
            end else if (can_in_frame()) begin
              can_resync(c, revision_b);
            end
          end
        end

        // Sample point
        if (phase == c.sample_pt) begin
          sampled++;
          if (c.protocol == PROTOCOL_UART)
            uart_bit(value, s, c);
          else
            can_bit(value, s);
        end

        // Phase advance
        if (phase == c.bit_len - 1)
          phase = 0;
        else
          phase++;
      end
    endfunction

    function void spi_word(lanes_t ln, slot_config_t c);
      int start_edge;
      int end_edge;
      int clock_edge;
      bit active;
      start_edge = c.spi_ss_high ? ln.rise[2] : ln.fall[2];
      end_edge = c.spi_ss_high ? ln.fall[2] : ln.rise[2];
      clock_edge = (c.spi_cpol == c.spi_cpha) ? ln.rise[0] : ln.fall[0];
      for (int s = 0; s < 8; s++) begin
        active = (ln.filt[2][s] == c.spi_ss_high);

        // Select edges
        if ((end_edge == s) && (state == ST_TRANSFER)) begin
          emit_event(KIND_END, field_count());
          fields = 0;
          state = ST_IDLE;
        end
        // A transfer left open by an unseen second deactivation in a word
        // starts again too: only WAIT_IDLE ignores the edge
        if ((start_edge == s) && ((state == ST_IDLE) || (state == ST_TRANSFER))) begin
          state = ST_TRANSFER;
          fields = 0;
          bits = 0;
          word = 0;
        end

        // Sampling edge of SCLK
        if ((clock_edge == s) && (state == ST_TRANSFER) && active) begin
          sampled++;
          if (c.spi_lsb_first)
            word[bits] = ln.filt[1][s];
          else
            word = {word[14:0], ln.filt[1][s]};
          bits++;
          if (bits >= c.spi_bits) begin
            emit_field(word, 0, s);
            bits = 0;
            word = 0;
          end
        end

        if ((state == ST_WAIT_IDLE) && !active)
          state = ST_IDLE;
      end
    endfunction

    function void i2c_word(lanes_t ln);
      bit scl_before;
      bit scl;
      for (int s = 0; s < 8; s++) begin
        scl_before = (s == 0) ? ln.level[0] : ln.filt[0][s-1];
        scl = ln.filt[0][s];

        // START and STOP
        if ((ln.fall[1] == s) && scl_before && scl) begin
          if (state == ST_TRANSFER)
            emit_event(KIND_END, field_count());
          state = ST_TRANSFER;
          fields = 0;
          bits = 0;
          word = 0;
        end
        if ((ln.rise[1] == s) && scl_before && scl) begin
          // A repeated START earlier in the word has written the END of the
          // transfer before, so the STOP's END follows it as a second event
          if ((state == ST_TRANSFER) && evt.valid) begin
            evt_after.valid = 1;
            evt_after.kind = 2'(KIND_END);
            evt_after.word = field_count();
          end else if (state == ST_TRANSFER) begin
            emit_event(KIND_END, field_count());
          end
          state = ST_WAIT_START;
          fields = 0;
        end

        // Bit on the rising edge of SCL
        if ((ln.rise[0] == s) && (state == ST_TRANSFER)) begin
          sampled++;
          word = {word[14:0], ln.filt[1][s]};
          bits++;
          if (bits == 9) begin
            emit_field({7'b0, word[0], word[8:1]}, 0, s);
            bits = 0;
            word = 0;
          end
        end
      end
    endfunction

    // Decode one word; results are left in fld, evt and evt_after
    function void decode(lanes_t ln, slot_config_t c, bit revision_b);
      fld = '{default: 0};
      evt = '{default: 0};
      evt_after = '{default: 0};
      sampled = 0;
      case (c.protocol)
        PROTOCOL_UART, PROTOCOL_CAN: timed_word(ln, c, revision_b);
        PROTOCOL_SPI: spi_word(ln, c);
        default: i2c_word(ln);
      endcase
      if (sampled > 1)
        notes++;
    endfunction
  endclass

endpackage

module sbd_model
  import sbd_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] sample_data,
  input  logic         rec_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_din,
  input  logic         ring_upd,
  input  logic         revision_b,
  output logic         trig_valid,
  output logic [2:0]   trig_pos,
  output logic [3:0]   trig_slot,
  output logic [31:0]  rec_data,
  output logic         rec_valid,
  output logic         ring_dout
);

  // Ring crossing: the clk side follows the handshake edge by edge. The
  // request passes two synchronizer flops, its rising edge is seen in the
  // next cycle against the previous-value flop, and the frame is carried out
  // in the cycle after that. A configuration register changes at the end of
  // that cycle; a pattern goes into the memory at the end of the first cycle
  // from then on in which the match latches no read.

  // Both clock processes use blocking assignments and read the other
  // domain's flops directly, so the bench must keep the edges of clk and
  // ring_clk apart.

  // Ring chain from ring_din to ring_dout, by segment
  localparam int CHAIN [SEGMENTS] = '{0, 3, 4, 2, 1};
  localparam int SWEEP_CYCLES = 256;

  // clk side: configuration
  bit [3:0]  trig_mask;
  bit [15:0] holdoff;
  bit        enable [SLOTS];
  bit [31:0] mode [SLOTS];
  bit [31:0] lanes [SLOTS];
  bit [19:0] bit_len [SLOTS];
  bit [19:0] sample_pt [SLOTS];
  bit [7:0]  sjw [SLOTS];
  bit [31:0] pattern_memory [SLOTS][256];

  // clk side: crossing and reset
  bit        req_sync1 [SEGMENTS];
  bit        req_sync2 [SEGMENTS];
  bit        req_previous [SEGMENTS];
  bit        req_seen [SEGMENTS];
  bit        ack [SEGMENTS];
  bit        refused [SEGMENTS];
  bit        write_pending [SLOTS];
  bit [7:0]  write_index [SLOTS];
  bit [31:0] write_data [SLOTS];
  bit        main_ready;
  bit [1:0]  reset_sync;
  int        sweep_count;

  // clk side: lanes and decoders
  bit [7:0]  lane_previous [SLOTS][3];
  bit        filt_previous [SLOTS][3];
  int        run_length [SLOTS][3];
  bit        decoding [SLOTS];
  slot_decoder decoder [SLOTS];

  // Pipeline by word, 16 words deep
  field_t    pipe_field [16][SLOTS];
  event_t    pipe_event [16][SLOTS];
  event_t    pipe_event_after [16][SLOTS];
  bit        pipe_rec_en [16][SLOTS];
  bit        pipe_hit [16][SLOTS];
  bit [3:0]  pipe_masked [16];
  bit [2:0]  pipe_pos [16];

  // Trigger and records
  int        since_trigger;
  longint    edge_count;
  longint    trig_word;
  bit [31:0] buffer [SLOTS][$];
  bit        lost_pending [SLOTS];
  int        lost_count [SLOTS];
  bit [31:0] out_queue [$];
  bit [31:0] flight_data [$];
  longint    flight_edge [$];
  int        last_grant;

  // Counters for the bench
  bit        verbose;
  int        notes;
  int        limit_notes;

  // Ring side
  bit [47:0] shift [SEGMENTS];
  bit [47:0] hold [SEGMENTS];
  bit        req [SEGMENTS];
  bit        ack_sync1 [SEGMENTS];
  bit        ack_sync2 [SEGMENTS];
  bit [2:0]  status [SEGMENTS];
  bit        ready_sync1;
  bit        ready_sync2;
  bit [1:0]  ring_reset_sync;

  initial begin
    for (int i = 0; i < SLOTS; i++)
      decoder[i] = new();
    verbose = $test$plusargs("verbose");
    notes = 0;
    limit_notes = 0;
    edge_count = 0;
    trig_word = -1;
    for (int g = 0; g < SEGMENTS; g++) begin
      req_sync1[g] = 0;
      req_sync2[g] = 0;
      hold[g] = 0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      for (int l = 0; l < 3; l++) begin
        lane_previous[i][l] = 0;
        filt_previous[i][l] = 0;
      end
    end
    clk_reset();
    ring_reset();
  end

  function automatic bit majority(bit a, bit b, bit c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic int line_of(bit [31:0] lane_reg, int lane);
    return int'(lane_reg[8*lane +: 5]);
  endfunction

  // Reset of the clk side
  function automatic void clk_reset();
    trig_valid = 0;
    trig_pos = 0;
    trig_slot = 0;
    rec_valid = 0;
    rec_data = 0;
    trig_mask = 4'hF;
    holdoff = 0;
    // No trigger raised since the reset
    since_trigger = 65536;
    main_ready = 0;
    reset_sync = 0;
    sweep_count = 0;
    // The first grant after rst_n goes to slot 0
    last_grant = SLOTS - 1;
    out_queue.delete();
    flight_data.delete();
    flight_edge.delete();
    for (int g = 0; g < SEGMENTS; g++) begin
      req_previous[g] = 1;
      req_seen[g] = 0;
      ack[g] = 0;
      refused[g] = 0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      enable[i] = 0;
      mode[i] = 0;
      lanes[i] = 0;
      bit_len[i] = 0;
      sample_pt[i] = 0;
      sjw[i] = 0;
      write_pending[i] = 0;
      decoding[i] = 0;
      lost_pending[i] = 0;
      lost_count[i] = 0;
      buffer[i].delete();
      for (int a = 0; a < 256; a++)
        pattern_memory[i][a] = {16'h0000, 16'hFFFF};
    end
    for (int w = 0; w < 16; w++) begin
      pipe_masked[w] = 0;
      pipe_pos[w] = 0;
      for (int i = 0; i < SLOTS; i++) begin
        pipe_field[w][i] = '{default: 0};
        pipe_event[w][i] = '{default: 0};
        pipe_event_after[w][i] = '{default: 0};
        pipe_rec_en[w][i] = 0;
        pipe_hit[w][i] = 0;
      end
    end
  endfunction

  // Reset of the ring side
  function automatic void ring_reset();
    ring_dout = 0;
    ready_sync1 = 0;
    ready_sync2 = 0;
    ring_reset_sync = 0;
    for (int g = 0; g < SEGMENTS; g++) begin
      shift[g] = 0;
      req[g] = 0;
      ack_sync1[g] = 0;
      ack_sync2[g] = 0;
      status[g] = STATUS_UNKNOWN;
    end
  endfunction

  // Filter one slot's lanes for the word and advance the history
  function automatic lanes_t filter_lanes(int slot, bit [159:0] word_in);
    lanes_t ln;
    bit [7:0] x;
    bit [9:0] history;
    bit last_level;
    for (int l = 0; l < 3; l++) begin
      int line;
      line = line_of(lanes[slot], l);
      x = (line < 20) ? word_in[8*line +: 8] : word_in[7:0];
      history = {x, lane_previous[slot][l][7:6]};
      for (int s = 0; s < 8; s++)
        ln.filt[l][s] = majority(history[s], history[s+1], history[s+2]);
      ln.level[l] = filt_previous[slot][l];
      ln.rise[l] = -1;
      ln.fall[l] = -1;
      last_level = filt_previous[slot][l];
      for (int s = 0; s < 8; s++) begin
        if (ln.filt[l][s] && !last_level && (ln.rise[l] < 0))
          ln.rise[l] = s;
        if (!ln.filt[l][s] && last_level && (ln.fall[l] < 0))
          ln.fall[l] = s;
        last_level = ln.filt[l][s];
      end
      lane_previous[slot][l] = x;
      filt_previous[slot][l] = ln.filt[l][7];
    end
    return ln;
  endfunction

  // Count filtered levels shorter than 8 samples on the lanes that the
  // protocol limits cover: the clock or RX lane, SDA, and the SPI select
  function automatic void check_limits(int slot, lanes_t ln);
    int protocol;
    bit level;
    protocol = int'(mode[slot][1:0]);
    for (int l = 0; l < 3; l++) begin
      bit covered;
      covered = (l == 0) || ((l == 1) && (protocol == PROTOCOL_I2C)) || ((l == 2) && (protocol == PROTOCOL_SPI));
      level = ln.level[l];
      for (int s = 0; s < 8; s++) begin
        if (ln.filt[l][s] != level) begin
          if (covered && (run_length[slot][l] < 8)) begin
            limit_notes++;
            if (verbose)
              $display("model: slot %0d lane %0d held a level for %0d samples before edge %0d sample %0d",
                       slot, l, run_length[slot][l], edge_count, s);
          end
          run_length[slot][l] = 0;
          level = ln.filt[l][s];
        end
        if (run_length[slot][l] < 1000)
          run_length[slot][l]++;
      end
    end
  endfunction

  function automatic bit [31:0] field_record(int slot, field_t f, bit hit);
    return {3'(slot), 2'(KIND_FIELD), hit, f.past, f.err, f.index, f.word};
  endfunction

  function automatic bit [31:0] event_record(int slot, event_t e);
    return {3'(slot), e.kind, 3'b000, 8'h00, e.word};
  endfunction

  // Commit one record, or drop and count it
  function automatic void commit(int slot, bit [31:0] record, int unread);
    if (lost_pending[slot] || (unread >= 256)) begin
      lost_pending[slot] = 1;
      if (lost_count[slot] < 65535)
        lost_count[slot]++;
    end else begin
      buffer[slot].push_back(record);
    end
  endfunction

  // Carry out one segment's frame on the clk side
  function automatic void carry_out(int g);
    bit [47:0] frame;
    bit [1:0]  op;
    bit [7:0]  addr;
    bit [31:0] value;
    int        slot;
    frame = hold[g];
    op = frame[47:46];
    addr = frame[39:32];
    value = frame[31:0];
    if (g == 0) begin
      if (op == 1) begin
        if (addr == 0)
          trig_mask = value[3:0];
        else if (addr == 1)
          holdoff = value[15:0];
      end
      refused[g] = 0;
      ack[g] = 1;
      return;
    end
    slot = g - 1;
    if (op == 2) begin
      write_pending[slot] = 1;
      write_index[slot] = addr;
      write_data[slot] = value;
      return;
    end
    ack[g] = 1;
    if ((addr >= 1) && (addr <= 5) && enable[slot]) begin
      refused[g] = 1;
      return;
    end
    refused[g] = 0;
    case (addr)
      0: enable[slot] = value[0];
      1: mode[slot] = value;
      2: lanes[slot] = value;
      3: bit_len[slot] = value[19:0];
      4: sample_pt[slot] = value[19:0];
      5: sjw[slot] = value[7:0];
      default: ;
    endcase
  endfunction

  // One clk edge outside reset
  function automatic void clk_cycle(bit [159:0] word_in);
    bit        enable_before [SLOTS];
    bit [3:0]  mask_before;
    bit [15:0] holdoff_before;
    bit        carry [SEGMENTS];
    bit        read [SLOTS];
    int        w;
    int        unread [SLOTS];
    int        granted;
    int        in_queue;
    bit        any_unread;
    bit        main_ready_before;
    lanes_t    ln;
    slot_config_t c;
    longint    e;

    e = edge_count;
    w = int'(e % 16);
    main_ready_before = main_ready;
    mask_before = trig_mask;
    holdoff_before = holdoff;
    for (int i = 0; i < SLOTS; i++)
      enable_before[i] = enable[i];

    // Carry out requests whose rising edge was seen in the cycle before
    for (int g = 0; g < SEGMENTS; g++)
      carry[g] = req_seen[g];

    // Decode word e
    for (int i = 0; i < SLOTS; i++) begin
      ln = filter_lanes(i, word_in);
      c = unpack_config(mode[i], bit_len[i], sample_pt[i], sjw[i]);
      pipe_field[w][i] = '{default: 0};
      pipe_event[w][i] = '{default: 0};
      pipe_event_after[w][i] = '{default: 0};
      pipe_rec_en[w][i] = c.rec_en;
      pipe_hit[w][i] = 0;
      if (enable_before[i]) begin
        if (!decoding[i]) begin
          decoder[i].restart(c.protocol);
          for (int l = 0; l < 3; l++)
            run_length[i][l] = 1000;
        end
        check_limits(i, ln);
        decoding[i] = 1;
        decoder[i].decode(ln, c, revision_b);
        pipe_field[w][i] = decoder[i].fld;
        pipe_event[w][i] = decoder[i].evt;
        pipe_event_after[w][i] = decoder[i].evt_after;
      end else begin
        decoding[i] = 0;
      end
    end

    // Carry out frames whose request rose
    for (int g = 0; g < SEGMENTS; g++)
      if (carry[g] && (g > 0) && (hold[g][47:46] == 2))
        carry_out(g);

    // Match reads of word e-6, then pattern writes
    for (int i = 0; i < SLOTS; i++) begin
      field_t f;
      bit [31:0] entry;
      f = pipe_field[int'((e - 6) % 16)][i];
      read[i] = f.valid && !f.past && (e >= 6);
      if (read[i]) begin
        entry = pattern_memory[i][f.index];
        if (verbose)
          $display("model: slot %0d entry %0d read at edge %0d", i, f.index, e);
        pipe_hit[int'((e - 6) % 16)][i] = ((f.word & entry[31:16]) == entry[15:0]);
      end
      if (!read[i] && write_pending[i]) begin
        if (verbose)
          $display("model: slot %0d entry %0d written at edge %0d", i, write_index[i], e);
        pattern_memory[i][write_index[i]] = write_data[i];
        write_pending[i] = 0;
        refused[i+1] = 0;
        ack[i+1] = 1;
      end
    end

    // Trigger flops for word e-10, blocked while a trigger lies within the
    // last HOLDOFF cycles, with HOLDOFF as it stands for this decision
    begin
      int t;
      t = int'((e - 10) % 16);
      if (since_trigger < 65536)
        since_trigger++;
      if ((pipe_masked[t] != 0) && (since_trigger > int'(holdoff_before)) && (e >= 10)) begin
        trig_valid = 1;
        trig_pos = pipe_pos[t];
        trig_slot = pipe_masked[t];
        trig_word = e - 10;
        since_trigger = 0;
      end else begin
        trig_valid = 0;
        trig_pos = 0;
        trig_slot = 0;
      end
    end

    // Combine hits of word e-9
    begin
      int t;
      bit [2:0] pos;
      bit [3:0] masked;
      t = int'((e - 9) % 16);
      masked = 0;
      pos = 7;
      for (int i = 0; i < SLOTS; i++) begin
        if (pipe_hit[t][i] && mask_before[i]) begin
          masked[i] = 1;
          if (pipe_field[t][i].pos < pos)
            pos = pipe_field[t][i].pos;
        end
      end
      pipe_masked[t] = (e >= 9) ? masked : 4'h0;
      pipe_pos[t] = pos;
    end

    // Drain: unread counts and queue before the edge
    for (int i = 0; i < SLOTS; i++)
      unread[i] = buffer[i].size();
    in_queue = out_queue.size() + flight_data.size();

    // Transfer at this edge
    if ((out_queue.size() > 0) && (rec_ready === 1'b1))
      void'(out_queue.pop_front());

    // Grant one read
    any_unread = 0;
    for (int i = 0; i < SLOTS; i++)
      if (unread[i] > 0)
        any_unread = 1;
    if (any_unread && (in_queue < 4)) begin
      granted = last_grant;
      for (int k = 1; k <= SLOTS; k++) begin
        int candidate;
        candidate = (last_grant + k) % SLOTS;
        if (unread[candidate] > 0) begin
          granted = candidate;
          break;
        end
      end
      last_grant = granted;
      flight_data.push_back(buffer[granted].pop_front());
      flight_edge.push_back(e + 3);
    end

    // Reads granted three edges ago enter the queue
    while ((flight_edge.size() > 0) && (flight_edge[0] <= e)) begin
      out_queue.push_back(flight_data.pop_front());
      void'(flight_edge.pop_front());
    end

    // Commit records of words e-10 and e-11
    for (int i = 0; i < SLOTS; i++) begin
      int first;
      int second;
      bit due;
      first = int'((e - 10) % 16);
      second = int'((e - 11) % 16);
      due = 0;
      if (e >= 11) begin
        if (pipe_rec_en[second][i] && pipe_event[second][i].valid && (pipe_field[second][i].valid || pipe_event_after[second][i].valid)) begin
          commit(i, event_record(i, pipe_field[second][i].valid ? pipe_event[second][i] : pipe_event_after[second][i]), unread[i]);
          due = 1;

          // A third record of one word is due with its second: it is dropped and counted
          if (pipe_field[second][i].valid && pipe_event_after[second][i].valid) begin
            lost_pending[i] = 1;
            if (lost_count[i] < 65535)
              lost_count[i]++;
          end
        end
      end
      if ((e >= 10) && pipe_rec_en[first][i] && (pipe_field[first][i].valid || pipe_event[first][i].valid)) begin
        if (due) begin
          // Two records at one edge: the newer one is dropped and counted
          lost_pending[i] = 1;
          if (lost_count[i] < 65535)
            lost_count[i]++;
        end else if (pipe_field[first][i].valid) begin
          commit(i, field_record(i, pipe_field[first][i], pipe_hit[first][i]), unread[i]);
        end else begin
          commit(i, event_record(i, pipe_event[first][i]), unread[i]);
        end
        due = 1;
      end
      if (!due && lost_pending[i] && (unread[i] < 256)) begin
        buffer[i].push_back({3'(i), 2'(KIND_LOST), 3'b000, 8'h00, 16'(lost_count[i])});
        lost_pending[i] = 0;
        lost_count[i] = 0;
      end
    end

    // Stream outputs
    if (out_queue.size() > 0) begin
      rec_valid = 1;
      rec_data = out_queue[0];
    end else begin
      rec_valid = 0;
    end

    // Configuration writes take effect at this edge
    for (int g = 0; g < SEGMENTS; g++) begin
      if (carry[g] && !((g > 0) && (hold[g][47:46] == 2)))
        carry_out(g);
    end

    // Acknowledge falls once the request is low
    for (int g = 0; g < SEGMENTS; g++)
      if (ack[g] && !req_sync2[g])
        ack[g] = 0;

    // Main ready after the sweep
    if (sweep_count < SWEEP_CYCLES) begin
      sweep_count++;
    end else begin
      bit requests_low;
      requests_low = 1;
      for (int g = 0; g < SEGMENTS; g++)
        if (req_sync2[g])
          requests_low = 0;
      if (requests_low)
        main_ready = 1;
    end

    // Rising edges of the synchronized requests, ignored without main ready
    for (int g = 0; g < SEGMENTS; g++) begin
      req_seen[g] = req_sync2[g] && !req_previous[g] && main_ready_before;
      req_previous[g] = req_sync2[g];
    end

    for (int i = 0; i < SLOTS; i++)
      notes += decoder[i].notes;
    for (int i = 0; i < SLOTS; i++)
      decoder[i].notes = 0;
  endfunction

  // clk domain
  always @(negedge rst_n)
    clk_reset();

  always @(posedge clk) begin
    bit [159:0] word_in;
    word_in = sample_data;
    edge_count++;
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++)
        void'(filter_lanes(i, word_in));
      clk_reset();
    end else if (reset_sync != 2'b11) begin
      for (int i = 0; i < SLOTS; i++)
        void'(filter_lanes(i, word_in));
      reset_sync = {reset_sync[0], 1'b1};
    end else begin
      clk_cycle(word_in);
    end

    // Request synchronizers
    for (int g = 0; g < SEGMENTS; g++) begin
      req_sync2[g] = req_sync1[g];
      req_sync1[g] = req[g];
    end
  end

  // Ring domain
  always @(negedge ring_rst_n)
    ring_reset();

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset();
    end else begin
      bit [47:0] next_shift [SEGMENTS];
      bit        ready;
      ready = ready_sync2;
      ready_sync2 = ready_sync1;
      ready_sync1 = main_ready;
      if (ring_reset_sync != 2'b11) begin
        ring_reset_sync = {ring_reset_sync[0], 1'b1};
      end else begin
        for (int k = 0; k < SEGMENTS; k++) begin
          int g;
          bit chain_in;
          bit next_req;
          bit [2:0] next_status;
          g = CHAIN[k];
          chain_in = (k == 0) ? ring_din : shift[CHAIN[k-1]][0];
          next_req = req[g];
          next_status = status[g];

          // Handshake end or abort
          if (req[g] && ack_sync2[g]) begin
            next_req = 0;
            next_status = refused[g] ? 3'(STATUS_REFUSED_ENABLED) : 3'(STATUS_DONE);
          end else if (req[g] && !ready) begin
            next_req = 0;
            next_status = STATUS_ABORTED;
          end

          // Update or shift
          if (ring_upd) begin
            if ((shift[g][47:46] == 1) || (shift[g][47:46] == 2)) begin
              if (req[g] || ack_sync2[g]) begin
                next_status = STATUS_REFUSED_BUSY;
              end else if (!ready) begin
                next_status = STATUS_NOT_READY;
              end else begin
                hold[g] = shift[g];
                next_req = 1;
                next_status = STATUS_PENDING;
              end
            end
            // Load the busy bit as it stands after this update's decision
            next_shift[g] = {36'd0, 4'(g), 3'd0, ready, next_req | ack_sync2[g], next_status};
          end else begin
            next_shift[g] = {chain_in, shift[g][47:1]};
          end
          req[g] = next_req;
          status[g] = next_status;
        end
        for (int g = 0; g < SEGMENTS; g++)
          shift[g] = next_shift[g];
        ring_dout = shift[1][0];
      end

      // Acknowledge synchronizers
      for (int g = 0; g < SEGMENTS; g++) begin
        ack_sync2[g] = ack_sync1[g];
        ack_sync1[g] = ack[g];
      end
    end
  end

endmodule
