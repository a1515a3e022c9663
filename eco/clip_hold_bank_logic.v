module clip_hold_bank_logic (
  input  wire         rst_n,
  input  wire [2:0]   grant_kind,
  input  wire         state_request,
  input  wire [5:0]   state_pair,
  input  wire [1:0]   ring_field,
  input  wire [5:0]   ring_pair,
  input  wire         ring_data,
  input  wire [47:16] clip_hold,
  input  wire         data_clip,
  input  wire [2:0]   data_kind,
  input  wire [1:0]   breach_slot,
  input  wire         word_clip,
  input  wire         merge_old,
  input  wire         read_data_old,
  output wire         clip_enable,
  output wire [47:16] clip_hold_next,
  output wire         command_clip_next,
  output wire         merge_next,
  output wire         config_clip,
  output wire         read_data
);

  // grant_kind is the D input of command_kind, which is KIND_RING_WRITE (4) exactly when a ring write is granted
  wire config_field = ring_field == 2'd1;
  wire [1:0] ring_slot = ring_pair[5:4];
  wire [5:0] clip_pair = state_request ? state_pair : ring_pair;

  assign clip_enable = (grant_kind == 3'd4 && config_field && ring_slot != 2'd0) || !rst_n;

  genvar pair;
  generate
    for (pair = 16; pair < 48; pair = pair + 1) begin : g_pair
      assign clip_hold_next[pair] = clip_pair == pair ? ring_data : clip_hold[pair];
    end
  endgenerate

  assign command_clip_next = clip_hold[{clip_pair[5], !clip_pair[5], clip_pair[3:0]}];

  // slot 0 keeps the bit in bit 63 of its spare word
  assign merge_next = config_field && ring_slot == 2'd0 ? ring_data : merge_old;

  // read_slot of the store: KIND_CONFIG (5) takes the scheduler's pair, KIND_BREACH_READ (6) the breach slot
  wire [1:0] read_slot = data_kind == 3'd5 ? state_pair[5:4] : (data_kind == 3'd6 ? breach_slot : ring_slot);
  wire slot_clip = read_slot == 2'd0 ? word_clip : data_clip;

  assign config_clip = slot_clip;

  // ring_read_data[5] was 0 for CONFIG
  assign read_data = read_data_old || (config_field && slot_clip);

endmodule
