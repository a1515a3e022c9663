module pcc_loopstate_store (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  output logic                 cleared,

  input  logic [3:0]           saved_valid,
  input  logic [3:0][5:0]      saved_pair,
  input  logic [3:0]           saved_edge,
  input  logic [3:0][63:0]     saved_state,
  output logic [3:0]           saved_taken,

  input  logic                 state_request,
  input  logic                 state_config,
  input  logic [5:0]           state_pair,
  output logic                 state_grant,
  output logic                 state_valid,
  output logic [63:0]          state_data,
  output logic                 config_valid,
  output logic [4:0]           config_value,

  input  logic                 ring_request,
  input  logic                 ring_write,
  input  logic [1:0]           ring_field,
  input  logic [5:0]           ring_pair,
  input  logic [1:0]           ring_word,
  input  logic [15:0]          ring_data,
  output logic                 ring_done,
  output logic [15:0]          ring_read_data,

  input  logic                 breach_valid,
  input  logic [5:0]           breach_pair,
  output logic                 breach_busy,

  output logic                 edge_valid,
  output logic [5:0]           edge_pair,

  output logic [47:0][3:0]     offset,
  output logic [47:0][1:0]     runs,

  output logic                 sram_enable,
  output logic                 sram_write,
  output logic [5:0]           sram_address,
  output logic [63:0]          sram_write_data,
  input  logic [63:0]          sram_read_data
);

  localparam logic [2:0] KIND_CLEAR = 3'd0;
  localparam logic [2:0] KIND_SAVED = 3'd1;
  localparam logic [2:0] KIND_STATE = 3'd2;
  localparam logic [2:0] KIND_RING_READ = 3'd3;
  localparam logic [2:0] KIND_RING_WRITE = 3'd4;
  localparam logic [2:0] KIND_CONFIG = 3'd5;
  localparam logic [2:0] KIND_BREACH_READ = 3'd6;
  localparam logic [2:0] KIND_BREACH_WRITE = 3'd7;

  localparam logic [1:0] FIELD_WORD = 2'd0;
  localparam logic [1:0] FIELD_CONFIG = 2'd1;

  localparam logic [1:0] BREACH_IDLE = 2'd0;
  localparam logic [1:0] BREACH_READ = 2'd1;
  localparam logic [1:0] BREACH_WAIT = 2'd2;

  // Words 48 to 63 hold CONFIG and BREACH of three pairs each: pair p is in
  // word 48 + p mod 16, at bit 21 * (p / 16), with CONFIG in the low 5 bits
  // and BREACH in the 16 bits above.
  localparam logic [20:0] SLOT_RESET = 21'h00012;

  function automatic logic [20:0] slot_of(input logic [62:0] word, input logic [1:0] slot);
    if (slot == 2'd0) begin
      return word[20:0];
    end else if (slot == 2'd1) begin
      return word[41:21];
    end
    return word[62:42];
  endfunction

  function automatic logic [63:0] with_slot(input logic [63:0] word, input logic [1:0] slot,
                                            input logic [20:0] value);
    logic [63:0] result;
    result = word;
    if (slot == 2'd0) begin
      result[20:0] = value;
    end else if (slot == 2'd1) begin
      result[41:21] = value;
    end else begin
      result[62:42] = value;
    end
    return result;
  endfunction

  localparam logic [1:0] RING_IDLE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WAIT = 2'd2;
  localparam logic [1:0] RING_WRITE = 2'd3;

  logic [5:0] clear_index;
  logic [1:0] ring_state;
  logic ring_dirty;
  logic [63:0] merged;
  logic [5:0] ring_address;
  logic [1:0] ring_slot;
  logic [1:0] breach_state;
  logic [5:0] breach_address;
  logic [1:0] breach_slot;
  logic breach_data_back;
  logic [63:0] slot_merged;

  assign ring_address = (ring_field == FIELD_WORD) ? ring_pair : {2'b11, ring_pair[3:0]};
  assign ring_slot = ring_pair[5:4];

  // arbitration: clearing, then write-back, breach count, scheduler, ring
  logic grant_valid;
  logic grant_write;
  logic [2:0] grant_kind;
  logic [5:0] grant_address;
  logic [63:0] grant_data;
  logic grant_edge;
  logic [1:0] saved_engine;
  logic any_saved;
  logic ring_read_grant;
  logic ring_write_grant;

  always_comb begin
    saved_engine = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (saved_valid[e]) begin
        saved_engine = 2'(e);
      end
    end
  end

  assign any_saved = |saved_valid;

  always_comb begin
    grant_valid = 1'b1;
    grant_write = 1'b0;
    grant_kind = KIND_CLEAR;
    grant_address = clear_index;
    grant_data = 64'd0;
    grant_edge = 1'b0;
    saved_taken = 4'd0;
    state_grant = 1'b0;
    ring_read_grant = 1'b0;
    ring_write_grant = 1'b0;
    if (!cleared) begin
      grant_write = 1'b1;
      grant_data = (clear_index >= 6'd48) ? {1'b0, {3{SLOT_RESET}}} : 64'd0;
    end else if (breach_data_back) begin
      // the count is written back as soon as it is read, while its word is
      // still in the read register
      grant_write = 1'b1;
      grant_kind = KIND_BREACH_WRITE;
      grant_address = breach_address;
      grant_data = slot_merged;
    end else if (any_saved) begin
      grant_write = 1'b1;
      grant_kind = KIND_SAVED;
      grant_address = saved_pair[saved_engine];
      grant_data = saved_state[saved_engine];
      grant_edge = saved_edge[saved_engine];
      saved_taken[saved_engine] = 1'b1;
    end else if (breach_state == BREACH_READ) begin
      grant_kind = KIND_BREACH_READ;
      grant_address = breach_address;
    end else if (state_request) begin
      grant_kind = state_config ? KIND_CONFIG : KIND_STATE;
      grant_address = state_config ? {2'b11, state_pair[3:0]} : state_pair;
      state_grant = 1'b1;
    end else if (ring_state == RING_READ) begin
      grant_kind = KIND_RING_READ;
      grant_address = ring_address;
      ring_read_grant = 1'b1;
    end else if (ring_state == RING_WRITE && !ring_dirty && breach_state == BREACH_IDLE) begin
      // A ring write waits for a breach update in progress, which would
      // otherwise overwrite it with the word read before.
      grant_write = 1'b1;
      grant_kind = KIND_RING_WRITE;
      grant_address = ring_address;
      grant_data = merged;
      ring_write_grant = 1'b1;
    end else begin
      grant_valid = 1'b0;
    end
  end

  // command registers drive the macro
  logic [2:0] command_kind;
  logic command_edge;
  logic command_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      clear_index <= 6'd0;
      cleared <= 1'b0;
    end else begin
      sram_enable <= grant_valid;
      if (!cleared) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 6'd63) begin
          cleared <= 1'b1;
        end
      end
    end
  end

  pcc_clock_gate u_command_gate (
    .clk(clk),
    .enable(grant_valid),
    .test_enable(test_enable),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    sram_write <= grant_write;
    sram_address <= grant_address;
    sram_write_data <= grant_data;
    command_kind <= grant_kind;
    command_edge <= grant_edge;
  end

  // shadow of d and the low bits of the blocks run, updated with each write
  logic bank_write;
  logic [1:0] runs_now;

  assign runs_now = (sram_address < 6'd48) ? runs[sram_address] : 2'd0;
  assign bank_write = sram_enable && (command_kind == KIND_SAVED || command_kind == KIND_RING_WRITE)
                   && sram_address < 6'd48;

  logic [47:0][5:0] shadow;

  pcc_pair_bank #(.WIDTH(6)) u_shadow_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(bank_write),
    .write_pair(sram_address),
    .write_data({sram_write_data[53:50], command_kind == KIND_SAVED ? runs_now + 1'b1 : runs_now}),
    .value(shadow)
  );

  for (genvar p = 0; p < 48; p++) begin : g_split
    assign offset[p] = shadow[p][5:2];
    assign runs[p] = shadow[p][1:0];
  end

  assign edge_valid = sram_enable && command_kind == KIND_SAVED && command_edge;
  assign edge_pair = sram_address;

  // read data: macro output into a register, then to the requester
  logic access_read;
  logic [2:0] access_kind;
  logic data_read;
  logic [2:0] data_kind;
  logic data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      data_read <= 1'b0;
      access_kind <= KIND_CLEAR;
      data_kind <= KIND_CLEAR;
    end else begin
      access_read <= sram_enable && !sram_write;
      access_kind <= command_kind;
      data_read <= access_read;
      data_kind <= access_kind;
    end
  end

  pcc_clock_gate u_data_gate (
    .clk(clk),
    .enable(access_read),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    state_data <= sram_read_data;
  end

  assign state_valid = data_read && data_kind == KIND_STATE;
  assign config_valid = data_read && data_kind == KIND_CONFIG;
  // one slot of a spare word is picked out for the requester of the data
  logic [1:0] read_slot;
  logic [20:0] slot_old;
  logic [20:0] slot_new;

  always_comb begin
    if (data_kind == KIND_CONFIG) begin
      read_slot = state_pair[5:4];
    end else if (data_kind == KIND_BREACH_READ) begin
      read_slot = breach_slot;
    end else begin
      read_slot = ring_slot;
    end
  end

  assign slot_old = slot_of(state_data[62:0], read_slot);
  assign config_value = slot_old[4:0];

  // breach count: read, increment with saturation, write back
  // The bank takes no reference while an update is under way, but one more
  // reference may already be on its way in, so a second breach is held.
  logic breach_start;
  logic [5:0] breach_start_pair;
  logic breach_held;
  logic [5:0] breach_held_pair;
  logic [15:0] breach_count;
  logic breach_clk;

  assign breach_data_back = data_read && data_kind == KIND_BREACH_READ;
  assign breach_count = (&slot_old[20:5]) ? slot_old[20:5] : slot_old[20:5] + 1'b1;
  assign breach_busy = breach_state != BREACH_IDLE || breach_held;
  assign breach_start = breach_state == BREACH_IDLE && (breach_held || breach_valid);
  assign breach_start_pair = breach_held ? breach_held_pair : breach_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      breach_held <= 1'b0;
      breach_held_pair <= 6'd0;
    end else if (breach_valid && (breach_state != BREACH_IDLE || breach_held)) begin
      breach_held <= 1'b1;
      breach_held_pair <= breach_pair;
    end else if (breach_start) begin
      breach_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && cleared) begin
      assert (!(breach_valid && breach_held && !breach_start))
        else $error("pcc_loopstate_store: breach lost");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      breach_state <= BREACH_IDLE;
    end else begin
      case (breach_state)
        BREACH_IDLE: begin
          if (breach_start) begin
            breach_state <= BREACH_READ;
          end
        end
        BREACH_READ: begin
          if (grant_kind == KIND_BREACH_READ && grant_valid) begin
            breach_state <= BREACH_WAIT;
          end
        end
        default: begin
          if (breach_data_back) begin
            breach_state <= BREACH_IDLE;
          end
        end
      endcase
    end
  end

  pcc_clock_gate u_breach_gate (
    .clk(clk),
    .enable(breach_start),
    .test_enable(test_enable),
    .gated_clk(breach_clk)
  );

  always_ff @(posedge breach_clk) begin
    breach_address <= {2'b11, breach_start_pair[3:0]};
    breach_slot <= breach_start_pair[5:4];
  end

  // a ring write of BREACH clears it, whatever the data
  always_comb begin
    if (data_kind == KIND_BREACH_READ) begin
      slot_new = {breach_count, slot_old[4:0]};
    end else if (ring_field == FIELD_CONFIG) begin
      slot_new = {slot_old[20:5], ring_data[4:0]};
    end else begin
      slot_new = {16'd0, slot_old[4:0]};
    end
  end

  assign slot_merged = with_slot(state_data, read_slot, slot_new);

  // ring access: a read, or a read followed by a write of the merged word
  logic ring_data_back;
  logic [63:0] merge_value;
  logic merge_clk;

  assign ring_data_back = data_read && data_kind == KIND_RING_READ;

  always_comb begin
    merge_value = slot_merged;
    if (ring_field == FIELD_WORD) begin
      merge_value = state_data;
      case (ring_word)
        2'd0: merge_value[15:0] = ring_data;
        2'd1: merge_value[31:16] = ring_data;
        2'd2: merge_value[47:32] = ring_data;
        default: merge_value[63:48] = ring_data;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_state <= RING_IDLE;
      ring_dirty <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (ring_request && cleared) begin
            ring_state <= RING_READ;
          end
        end
        RING_READ: begin
          if (ring_read_grant) begin
            ring_state <= RING_WAIT;
            ring_dirty <= 1'b0;
          end
        end
        RING_WAIT: begin
          if (ring_data_back) begin
            ring_state <= ring_write ? RING_WRITE : RING_IDLE;
          end
        end
        default: begin
          // a write-back of the pair after the read makes the merge stale
          if (ring_dirty) begin
            ring_state <= RING_READ;
          end else if (ring_write_grant) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
      if (ring_state != RING_IDLE && ring_state != RING_READ
          && (grant_kind == KIND_SAVED || grant_kind == KIND_BREACH_WRITE) && grant_valid
          && grant_address == ring_address) begin
        ring_dirty <= 1'b1;
      end
    end
  end

  pcc_clock_gate u_merge_gate (
    .clk(clk),
    .enable(ring_data_back),
    .test_enable(test_enable),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged <= merge_value;
  end

  assign ring_done = (ring_data_back && !ring_write) || ring_write_grant;

  always_comb begin
    if (ring_field == FIELD_WORD) begin
      case (ring_word)
        2'd0: ring_read_data = state_data[15:0];
        2'd1: ring_read_data = state_data[31:16];
        2'd2: ring_read_data = state_data[47:32];
        default: ring_read_data = state_data[63:48];
      endcase
    end else if (ring_field == FIELD_CONFIG) begin
      ring_read_data = {11'd0, slot_old[4:0]};
    end else begin
      ring_read_data = slot_old[20:5];
    end
  end

endmodule
