// ==============================================================================
// trig_hdr_extract.sv    Header window extraction from the input register
// ==============================================================================

module trig_hdr_extract
  import trig_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [45:0]  in_word,
  output logic         win_token,
  output logic         win_taken,
  output logic         win_incomplete,
  output logic         win_error,
  output logic         win_kchar,
  output logic [1:0]   win_proto,
  output logic [31:0]  win_desc,
  output logic [127:0] win_header,
  output logic [19:0]  win_present
);

  localparam int NUM_BUFFERS  = 3;
  localparam int WINDOW_BYTES = 20;
  localparam int WINDOW_BITS  = 8 * WINDOW_BYTES;
  localparam int LAST_CYCLE   = 7;

  // ----------------------------------------------------------------------------
  // Word in the input register
  // ----------------------------------------------------------------------------

  logic        word_valid;
  logic [31:0] word_data;
  logic [3:0]  word_k;
  logic        word_sop;
  logic [1:0]  word_sop_lane;
  logic        word_eop;
  logic [1:0]  word_eop_lane;
  logic        word_err;
  logic [1:0]  word_proto;
  logic        sop_word;

  assign word_valid    = in_word[W_VALID];
  assign word_data     = in_word[W_DATA +: 32];
  assign word_k        = in_word[W_K +: 4];
  assign word_sop      = in_word[W_SOP];
  assign word_sop_lane = in_word[W_SOP_LANE +: 2];
  assign word_eop      = in_word[W_EOP];
  assign word_eop_lane = in_word[W_EOP_LANE +: 2];
  assign word_err      = in_word[W_ERR];
  assign word_proto    = in_word[W_PROTO +: 2];

  assign sop_word = word_valid & word_sop;

  // ----------------------------------------------------------------------------
  // Spacing rule and tokens
  // ----------------------------------------------------------------------------

  logic [LAST_CYCLE-1:0] pending_token;
  logic [LAST_CYCLE-1:0] pending_taken;
  logic                  taken;
  logic                  window_due;

  assign taken      = sop_word & ~pending_taken[0] & ~pending_taken[1];
  assign window_due = pending_taken[LAST_CYCLE-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_token <= '0;
      pending_taken <= '0;
    end else begin
      pending_token <= {pending_token[LAST_CYCLE-2:0], sop_word};
      pending_taken <= {pending_taken[LAST_CYCLE-2:0], taken};
    end
  end

  // ----------------------------------------------------------------------------
  // Packet membership of the lanes
  // ----------------------------------------------------------------------------

  logic       eop_ends_old;
  logic       eop_ends_new;
  logic       old_ends;
  logic [3:0] old_lane;
  logic [3:0] new_lane;

  // An EOP below the SOP lane closes the older packet, any other EOP in a SOP
  // word closes the packet that starts there.
  assign eop_ends_old = word_eop & (~word_sop | (word_eop_lane < word_sop_lane));
  assign eop_ends_new = word_eop & word_sop & (word_eop_lane >= word_sop_lane);
  assign old_ends     = word_sop | eop_ends_old;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      old_lane[j] = (~eop_ends_old | (2'(j) <= word_eop_lane)) & (~word_sop | (2'(j) < word_sop_lane));
      new_lane[j] = (2'(j) >= word_sop_lane) & (~eop_ends_new | (2'(j) <= word_eop_lane));
    end
  end

  // ----------------------------------------------------------------------------
  // Collector state
  // ----------------------------------------------------------------------------

  logic                   collect_open;
  logic [1:0]             collect_lane;
  logic [5:1]             collect_word;
  logic [NUM_BUFFERS-1:0] fill_select;
  logic [NUM_BUFFERS-1:0] claim_select;
  logic [NUM_BUFFERS-1:0] read_select;
  logic                   collect_step;
  logic                   read_is_fill;

  assign collect_step = word_valid & collect_open;
  assign claim_select = taken ? {fill_select[NUM_BUFFERS-2:0], fill_select[NUM_BUFFERS-1]} : '0;
  assign read_is_fill = |(fill_select & read_select);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_open <= 1'b0;
      collect_lane <= '0;
      collect_word <= '0;
      fill_select  <= 3'b100;
      read_select  <= 3'b001;
    end else begin
      if (taken) begin
        collect_open <= ~eop_ends_new;
        collect_lane <= word_sop_lane;
        collect_word <= 5'b00001;
        fill_select  <= claim_select;
      end else if (collect_step) begin
        collect_open <= ~old_ends;
        collect_word <= collect_word << 1;
      end
      if (window_due) begin
        read_select <= {read_select[NUM_BUFFERS-2:0], read_select[NUM_BUFFERS-1]};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Lane alignment
  // ----------------------------------------------------------------------------

  // Rotated byte i fills window position 4 * slot + i. A lane below the
  // start lane belongs to the slot before, which carry marks.
  logic [31:0] old_data;
  logic [3:0]  old_k;
  logic [3:0]  old_member;
  logic [3:0]  carry;
  logic [31:0] new_data;
  logic [3:0]  new_k;
  logic [3:0]  new_member;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] old_source;
      logic [1:0] new_source;

      old_source         = 2'(i) + collect_lane;
      old_data[8*i +: 8] = word_data[8*old_source +: 8];
      old_k[i]           = word_k[old_source];
      old_member[i]      = old_lane[old_source];
      carry[i]           = ({1'b0, 2'(i)} + {1'b0, collect_lane}) >= 3'd4;

      new_source         = 2'(i) + word_sop_lane;
      new_data[8*i +: 8] = new_lane[new_source] ? word_data[8*new_source +: 8] : 8'h00;
      new_k[i]           = word_k[new_source];
      new_member[i]      = new_lane[new_source];
    end
  end

  // ----------------------------------------------------------------------------
  // Window positions written by this word
  // ----------------------------------------------------------------------------

  logic [6:0]              slot_word;
  logic [WINDOW_BYTES-1:0] position_write;
  logic                    collect_error;
  logic                    collect_kchar;
  logic                    new_kchar;

  assign slot_word = {1'b0, collect_word, 1'b0};

  always_comb begin
    collect_kchar = 1'b0;
    for (int p = 0; p < WINDOW_BYTES; p++) begin
      logic slot_hit;

      slot_hit          = carry[p % 4] ? slot_word[p / 4 + 1] : slot_word[p / 4];
      position_write[p] = collect_step & old_member[p % 4] & slot_hit;
      collect_kchar     = collect_kchar | (position_write[p] & old_k[p % 4]);
    end
  end

  assign collect_error = collect_step & word_err & |old_lane;
  assign new_kchar     = |(new_member & new_k);

  // ----------------------------------------------------------------------------
  // Window buffers
  // ----------------------------------------------------------------------------

  // A packet's buffer must hold until X samples it at the end of its eighth
  // cycle, by when the packet after next may already have claimed one. Three
  // buffers are used for that reason. Byte 0 lies in the SOP word, so it is
  // always present and needs no flag.
  logic [WINDOW_BITS-1:0]  buffer_data    [NUM_BUFFERS];
  logic [WINDOW_BYTES-1:1] buffer_present [NUM_BUFFERS];
  logic                    buffer_error   [NUM_BUFFERS];
  logic                    buffer_kchar   [NUM_BUFFERS];
  logic [1:0]              buffer_proto   [NUM_BUFFERS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (claim_select[b]) begin
        buffer_data[b]    <= {{(WINDOW_BITS-32){1'b0}}, new_data};
        buffer_present[b] <= {{(WINDOW_BYTES-4){1'b0}}, new_member[3:1]};
        buffer_error[b]   <= word_err;
        buffer_kchar[b]   <= new_kchar;
        buffer_proto[b]   <= word_proto;
      end else if (fill_select[b]) begin
        for (int p = 0; p < WINDOW_BYTES; p++) begin
          if (position_write[p]) begin
            buffer_data[b][8*p +: 8] <= old_data[8*(p % 4) +: 8];
          end
        end
        buffer_present[b] <= buffer_present[b] | position_write[WINDOW_BYTES-1:1];
        buffer_error[b]   <= buffer_error[b] | collect_error;
        buffer_kchar[b]   <= buffer_kchar[b] | collect_kchar;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Window register X
  // ----------------------------------------------------------------------------

  logic [WINDOW_BITS-1:0]  read_data;
  logic [WINDOW_BYTES-1:1] read_present;
  logic                    read_error;
  logic                    read_kchar;
  logic [1:0]              read_proto;
  logic [WINDOW_BITS-1:0]  window_data;
  logic [WINDOW_BYTES-1:1] window_present;
  logic                    window_error;
  logic                    window_kchar;
  logic                    window_open;
  logic [WINDOW_BITS-1:0]  x_data;
  logic [WINDOW_BYTES-1:1] x_present;

  always_comb begin
    read_data    = '0;
    read_present = '0;
    read_error   = 1'b0;
    read_kchar   = 1'b0;
    read_proto   = '0;
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (read_select[b]) begin
        read_data    = buffer_data[b];
        read_present = buffer_present[b];
        read_error   = buffer_error[b];
        read_kchar   = buffer_kchar[b];
        read_proto   = buffer_proto[b];
      end
    end
  end

  // Bytes of the eighth cycle are still in I and go straight to X.
  always_comb begin
    window_data = read_data;
    for (int p = 0; p < WINDOW_BYTES; p++) begin
      if (read_is_fill & position_write[p]) begin
        window_data[8*p +: 8] = old_data[8*(p % 4) +: 8];
      end
    end
  end

  assign window_present = read_present | (read_is_fill ? position_write[WINDOW_BYTES-1:1] : '0);
  assign window_error   = read_error | (read_is_fill & collect_error);
  assign window_kchar   = read_kchar | (read_is_fill & collect_kchar);
  assign window_open    = read_is_fill & collect_open & ~(word_valid & old_ends);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_token <= 1'b0;
      win_taken <= 1'b0;
    end else begin
      win_token <= pending_token[LAST_CYCLE-1];
      win_taken <= window_due;
    end
  end

  always_ff @(posedge clk) begin
    if (window_due) begin
      x_data         <= window_data;
      x_present      <= window_present;
      win_error      <= window_error;
      win_kchar      <= window_kchar;
      win_proto      <= read_proto;
      win_incomplete <= ~&window_present & window_open;
    end
  end

  assign win_desc    = x_data[31:0];
  assign win_header  = x_data[WINDOW_BITS-1:32];
  assign win_present = {x_present, 1'b1};

endmodule
