// Pass sequencer

module papr_sequencer #(
  parameter DEPTH = 32
) (
  input  wire                 clk,
  input  wire                 reset,

  input  wire [1:0]           grid_full,
  input  wire [2:0]           iterations0,
  input  wire [2:0]           iterations1,
  input  wire [255:0]         mask,
  input  wire [1:0]           correction_release,
  output wire                 process_grid,
  output wire                 correction_macro,
  output wire                 input_macro,
  output wire [3:0]           config_grid,
  output reg  [1:0]           grid_release,
  output reg  [1:0]           correction_full,
  output reg                  busy,

  output reg                  grid0_enable,
  output reg                  grid0_write,
  output reg  [7:0]           grid0_address,
  output reg                  grid1_enable,
  output reg                  grid1_write,
  output reg  [7:0]           grid1_address,
  output reg                  input_enable,
  output reg  [6:0]           input_address,
  output reg                  correction_enable,
  output reg                  correction_write,
  output reg  [6:0]           correction_address,

  output wire [8*DEPTH-1:0]   write_select,
  output reg  [8*DEPTH-1:0]   read_select,
  output reg  [4:0]           word_source,
  output reg  [4:0]           result_source,

  output reg                  forward,
  output reg  [8:0]           exponent0,
  output reg  [8:0]           exponent1,
  output reg                  load,
  output reg                  final_pass,
  output reg                  correction_zero,
  output reg                  capture0,
  output reg                  capture1,
  output reg  [3:0]           reserved,

  output reg                  butterfly_enable,
  output reg                  clipper_enable,
  output reg                  projector_enable
);

  localparam ENTRIES = DEPTH / 8;

  localparam KIND_LOAD      = 2'd0;
  localparam KIND_BUTTERFLY = 2'd1;
  localparam KIND_CLIP      = 2'd2;
  localparam KIND_PROJECT   = 2'd3;

  // Symbol and pass state
  reg          active;
  reg          finishing;
  reg          next_grid;
  reg  [1:0]   kind;
  reg          transform_forward;
  reg  [3:0]   level;
  reg  [2:0]   iteration;
  reg  [2:0]   iterations;
  reg          zero_spectrum;
  reg          grid_select;
  reg          issuing;
  reg          pause;
  reg  [7:0]   slot;
  reg  [13:0]  token_valid;
  reg  [111:0] token_slot;

  // Grid of the symbol in process, one copy for each group of loads
  // A single register drove about 230 loads through a chain of buffers. Each copy here
  // drives one group, and keep stops synthesis merging the copies back into one. Every
  // copy stays on the free-running clock, so none can miss a grid change.
  (* keep *) reg grid_own;
  (* keep *) reg grid_correction;
  (* keep *) reg grid_input;
  (* keep *) reg grid_threshold;
  (* keep *) reg grid_projector;
  (* keep *) reg grid_mask_low;
  (* keep *) reg grid_mask_high;

  assign process_grid = grid_own;
  assign correction_macro = grid_correction;
  assign input_macro = grid_input;
  assign config_grid = {grid_mask_high, grid_mask_low, grid_projector, grid_threshold};

  // Slot pipeline, stage d holds the slot whose relative cycle d comes next.
  // The clip pass issues a slot every other cycle.
  wire         issue = issuing & ~pause;
  wire [14:0]  stage_valid = {token_valid, issue};
  wire [119:0] stage_bits = {token_slot, slot};
  wire [7:0]   stage_slot [0:14];

  genvar tap;
  generate
    for (tap = 0; tap < 15; tap = tap + 1) begin : stages
      assign stage_slot[tap] = stage_bits[8*tap +: 8];
    end
  endgenerate

  // Decode the pass
  wire is_load         = active & (kind == KIND_LOAD);
  wire is_butterfly    = active & (kind == KIND_BUTTERFLY);
  wire is_clip         = active & (kind == KIND_CLIP);
  wire is_project      = active & (kind == KIND_PROJECT);
  wire wide            = is_butterfly & (level > 4'd1);
  wire span2           = is_butterfly & (level == 4'd1);
  wire span1           = is_butterfly & (level == 4'd0);
  wire narrow          = span2 | span1;
  wire first           = zero_spectrum | (iteration == 3'd1);
  wire last_iteration  = zero_spectrum | (iteration == iterations);
  wire grid_project    = is_project & ~zero_spectrum;

  wire load_end        = is_load & stage_valid[5] & (&stage_slot[5]);
  wire wide_end        = wide & stage_valid[11] & (&stage_slot[11]);
  wire narrow_end      = narrow & stage_valid[9] & (&stage_slot[9]);
  wire clip_end        = is_clip & stage_valid[14] & (&stage_slot[14]);
  wire project_end     = is_project & stage_valid[12] & (&stage_slot[12]);
  wire pass_end        = load_end | wide_end | narrow_end | clip_end | project_end;
  wire symbol_end      = project_end & last_iteration;

  wire [2:0] next_iterations = next_grid ? iterations1 : iterations0;
  wire       start = ~active & grid_full[next_grid] & ~correction_full[next_grid];

  // Insert the pair bit at bit level - 2 of a butterfly address
  function [7:0] pair_address;
    input [7:0] value;
    input [3:0] span_level;
    integer position;
    integer boundary;
    begin
      boundary = {28'd0, span_level};
      for (position = 0; position < 7; position = position + 1) begin
        if (position + 2 < boundary)
          pair_address[position] = value[position + 1];
        else if (position + 2 == boundary)
          pair_address[position] = value[0];
        else
          pair_address[position] = value[position];
      end
      pair_address[7] = (span_level == 4'd9) ? value[0] : value[7];
    end
  endfunction

  // Map load write i to its grid word
  function [7:0] load_address;
    input [7:0] value;
    begin
      if (value[7])
        load_address = value - 8'd32;
      else if (value[0])
        load_address = 8'd32 + {2'b00, value[6:1]};
      else
        load_address = {value[6], value[6], value[6:1]};
    end
  endfunction

  // Spread a bank's entry bits over the register file
  function [DEPTH-1:0] spread;
    input [2:0]         bank;
    input [ENTRIES-1:0] entries;
    integer position;
    integer column;
    begin
      column = {29'd0, bank};
      spread = {DEPTH{1'b0}};
      for (position = 0; position < ENTRIES; position = position + 1) begin
        spread[column + 8*position] = entries[position];
      end
    end
  endfunction

  // Time grid reads and writes
  wire [7:0] read_slot = stage_slot[0];
  wire       grid_read = stage_valid[0] & (is_butterfly | is_clip | (grid_project & (read_slot[1:0] == 2'd0)));
  wire [7:0] grid_read_address = wide ? pair_address(read_slot, level) : is_project ? {read_slot[7], read_slot[7], read_slot[7:2]} : read_slot;

  wire       grid_write = (is_load & stage_valid[5]) | (wide & stage_valid[11]) | (narrow & stage_valid[9]) | (is_clip & stage_valid[14]);
  wire       grid_write_target = ~is_load & ~grid_select;
  wire [7:0] grid_write_address = is_load ? load_address(stage_slot[5]) : is_clip ? stage_slot[14] : wide ? pair_address(stage_slot[11], level) : stage_slot[9];

  // Input and correction macro accesses
  wire       input_read = stage_valid[0] & ((is_load & ~read_slot[7]) | (is_project & last_iteration & ~read_slot[1]));
  wire [6:0] spectrum_address = is_load ? read_slot[6:0] : {read_slot[7:2], read_slot[0]};
  wire       correction_read = stage_valid[0] & ~first & ((is_load & ~read_slot[7]) | (is_project & ~read_slot[1]));
  wire [7:0] store_slot = stage_slot[14];
  wire       correction_store = is_project & stage_valid[14] & ~store_slot[1];
  wire [6:0] correction_store_address = {store_slot[7:2], store_slot[0]};

  // Register file writes, ports 0 to 3
  wire       word_write = stage_valid[1] & (is_butterfly | is_clip | (grid_project & (stage_slot[1][1:0] == 2'd0)));
  wire       sums_write = is_load & stage_valid[2] & ~stage_slot[2][7];
  wire       word_crossed = wide & stage_slot[1][0];
  wire       sums_low = sums_write & ~stage_slot[2][0];
  wire       sums_high = sums_write & stage_slot[2][0];

  // Register file writes, ports 4 to 7
  wire       lanes_straight = narrow & stage_valid[7];
  wire       lanes_paired = wide & stage_valid[8] & ~stage_slot[8][0];
  wire       lanes_crossed = wide & stage_valid[8] & stage_slot[8][0];
  wire       noise_first = is_clip & stage_valid[11];
  wire       noise_second = is_clip & stage_valid[12];
  wire       noise_write = noise_first | noise_second;
  wire       result_write = is_project & stage_valid[10] & (stage_slot[10][1:0] == 2'd0);
  wire       high_write = lanes_straight | lanes_paired | lanes_crossed | result_write;

  wire [7:0] bank_want = {{2{high_write | noise_second}}, {2{high_write | noise_first}}, {2{word_write | sums_high}}, {2{word_write | sums_low}}};

  // Register file reads, ports 0 to 3
  wire low_read_direct = stage_valid[2] & (span1 | (grid_project & (stage_slot[2][1:0] == 2'd0)));
  wire low_read_span2 = stage_valid[2] & span2;
  wire low_read_first = stage_valid[3] & wide & ~stage_slot[3][0];
  wire low_read_second = stage_valid[3] & wide & stage_slot[3][0];
  wire clip_read_first = stage_valid[2] & is_clip;
  wire clip_read_second = stage_valid[3] & is_clip;

  // Register file reads, ports 4 to 7
  wire high_read_direct = stage_valid[8] & span1;
  wire high_read_noise = stage_valid[13] & is_clip;
  wire high_read_span2 = stage_valid[8] & span2;
  wire high_read_first = stage_valid[10] & wide & ~stage_slot[10][0];
  wire high_read_second = stage_valid[10] & wide & stage_slot[10][0];
  wire high_read_tones_low = stage_valid[13] & is_project & (stage_slot[13][1:0] == 2'd0);
  wire high_read_tones_high = stage_valid[13] & is_project & (stage_slot[13][1:0] == 2'd1);
  wire high_read_sums = stage_valid[4] & is_load & ~stage_slot[4][7] & ~stage_slot[4][0];

  // Entry allocation state, one slice of ENTRIES bits per bank
  reg  [8*ENTRIES-1:0] bank_write;
  reg  [8*ENTRIES-1:0] bank_write_age2;
  reg  [8*ENTRIES-1:0] bank_write_age3;
  reg  [2*ENTRIES-1:0] upper_write_age4;
  reg  [8*ENTRIES-1:0] bank_free;
  wire [8*ENTRIES-1:0] bank_write_next;
  wire [8*ENTRIES-1:0] bank_free_next;
  wire [8*ENTRIES-1:0] bank_available;

  // Entries written one, two and three cycles before the next cycle
  wire [DEPTH-1:0] entry_age1 [0:7];
  wire [DEPTH-1:0] entry_age2 [0:7];
  wire [DEPTH-1:0] entry_age3 [0:7];

  // Projection results of banks 6 and 7 are read four cycles after their write
  wire [DEPTH-1:0] entry6_age4 = spread(3'd6, upper_write_age4[0 +: ENTRIES]);
  wire [DEPTH-1:0] entry7_age4 = spread(3'd7, upper_write_age4[ENTRIES +: ENTRIES]);

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : banks
      assign entry_age1[bank] = spread(bank, bank_write[ENTRIES*bank +: ENTRIES]);
      assign entry_age2[bank] = spread(bank, bank_write_age2[ENTRIES*bank +: ENTRIES]);
      assign entry_age3[bank] = spread(bank, bank_write_age3[ENTRIES*bank +: ENTRIES]);
      assign write_select[DEPTH*bank +: DEPTH] = entry_age1[bank];
    end
  endgenerate

  // Find the entry of each read in the next cycle
  reg [8*DEPTH-1:0] read_select_next;

  always @(*) begin
    read_select_next[0*DEPTH +: DEPTH] = ({DEPTH{low_read_direct | low_read_span2 | clip_read_first}} & entry_age1[0])
                                       | ({DEPTH{low_read_first}} & entry_age2[0])
                                       | ({DEPTH{clip_read_second}} & entry_age2[2])
                                       | ({DEPTH{low_read_second}} & entry_age3[2]);
    read_select_next[1*DEPTH +: DEPTH] = ({DEPTH{low_read_direct | clip_read_first}} & entry_age1[1])
                                       | ({DEPTH{low_read_span2 | low_read_first}} & entry_age1[2])
                                       | ({DEPTH{low_read_second}} & entry_age2[0])
                                       | ({DEPTH{clip_read_second}} & entry_age2[3]);
    read_select_next[2*DEPTH +: DEPTH] = ({DEPTH{low_read_direct}} & entry_age1[2])
                                       | ({DEPTH{low_read_span2}} & entry_age1[1])
                                       | ({DEPTH{low_read_first}} & entry_age2[1])
                                       | ({DEPTH{low_read_second}} & entry_age3[3]);
    read_select_next[3*DEPTH +: DEPTH] = ({DEPTH{low_read_direct | low_read_span2 | low_read_first}} & entry_age1[3])
                                       | ({DEPTH{low_read_second}} & entry_age2[1]);
    read_select_next[4*DEPTH +: DEPTH] = ({DEPTH{high_read_direct | high_read_span2}} & entry_age1[4])
                                       | ({DEPTH{high_read_first | high_read_noise}} & entry_age2[4])
                                       | ({DEPTH{high_read_tones_low}} & entry_age3[4])
                                       | ({DEPTH{high_read_second}} & entry_age3[6])
                                       | ({DEPTH{high_read_tones_high}} & entry6_age4)
                                       | ({DEPTH{high_read_sums}} & entry_age2[0]);
    read_select_next[5*DEPTH +: DEPTH] = ({DEPTH{high_read_direct}} & entry_age1[5])
                                       | ({DEPTH{high_read_span2}} & entry_age1[6])
                                       | ({DEPTH{high_read_first | high_read_noise}} & entry_age2[5])
                                       | ({DEPTH{high_read_tones_low}} & entry_age3[5])
                                       | ({DEPTH{high_read_second}} & entry_age3[7])
                                       | ({DEPTH{high_read_tones_high}} & entry7_age4)
                                       | ({DEPTH{high_read_sums}} & entry_age2[1]);
    read_select_next[6*DEPTH +: DEPTH] = ({DEPTH{high_read_direct | high_read_first | high_read_noise}} & entry_age1[6])
                                       | ({DEPTH{high_read_span2}} & entry_age1[5])
                                       | ({DEPTH{high_read_second}} & entry_age2[4])
                                       | ({DEPTH{high_read_sums}} & entry_age1[2]);
    read_select_next[7*DEPTH +: DEPTH] = ({DEPTH{high_read_direct | high_read_span2 | high_read_first | high_read_noise}} & entry_age1[7])
                                       | ({DEPTH{high_read_second}} & entry_age2[5])
                                       | ({DEPTH{high_read_sums}} & entry_age1[3]);
  end

  // Merge the reads of this cycle and the next
  reg [DEPTH-1:0] read_now;
  reg [DEPTH-1:0] read_next;
  integer read_port;

  always @(*) begin
    read_now = {DEPTH{1'b0}};
    read_next = {DEPTH{1'b0}};
    for (read_port = 0; read_port < 8; read_port = read_port + 1) begin
      read_now = read_now | read_select[DEPTH*read_port +: DEPTH];
      read_next = read_next | read_select_next[DEPTH*read_port +: DEPTH];
    end
  end

  // Choose the lowest entry that is free or has its last read in the write cycle
  genvar entry;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : allocate
      wire [ENTRIES-1:0] read_now_bank;
      wire [ENTRIES-1:0] read_next_bank;
      wire [ENTRIES-1:0] lowest;

      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : gather
        assign read_now_bank[entry] = read_now[bank + 8*entry];
        assign read_next_bank[entry] = read_next[bank + 8*entry];
      end

      assign bank_free_next[ENTRIES*bank +: ENTRIES] = (bank_free[ENTRIES*bank +: ENTRIES] | read_now_bank) & ~bank_write[ENTRIES*bank +: ENTRIES];
      assign bank_available[ENTRIES*bank +: ENTRIES] = bank_free_next[ENTRIES*bank +: ENTRIES] | read_next_bank;
      assign lowest = bank_available[ENTRIES*bank +: ENTRIES] & (~bank_available[ENTRIES*bank +: ENTRIES] + 1'b1);
      assign bank_write_next[ENTRIES*bank +: ENTRIES] = {ENTRIES{bank_want[bank]}} & lowest;
    end
  endgenerate

  // Advance the pass and symbol state
  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      finishing <= 1'b0;
      next_grid <= 1'b0;
      grid_own <= 1'b0;
      grid_correction <= 1'b0;
      grid_input <= 1'b0;
      grid_threshold <= 1'b0;
      grid_projector <= 1'b0;
      grid_mask_low <= 1'b0;
      grid_mask_high <= 1'b0;
      kind <= KIND_LOAD;
      transform_forward <= 1'b0;
      level <= 4'd0;
      iteration <= 3'd0;
      iterations <= 3'd0;
      zero_spectrum <= 1'b0;
      grid_select <= 1'b0;
      issuing <= 1'b0;
      pause <= 1'b0;
      slot <= 8'd0;
      token_valid <= 14'd0;
      token_slot <= 112'd0;
    end else begin
      finishing <= symbol_end;
      token_valid <= {token_valid[12:0], issue};
      token_slot <= {token_slot[103:0], slot};
      pause <= is_clip & issue;

      if (issue) begin
        slot <= slot + 8'd1;
      end
      if (issue & (&slot)) begin
        issuing <= 1'b0;
      end

      if (start) begin
        active <= 1'b1;
        issuing <= 1'b1;
        kind <= (next_iterations == 3'd0) ? KIND_PROJECT : KIND_LOAD;
        zero_spectrum <= (next_iterations == 3'd0);
        iterations <= next_iterations;
        iteration <= 3'd1;
        grid_select <= 1'b1;
        grid_own <= next_grid;
        grid_correction <= next_grid;
        grid_input <= next_grid;
        grid_threshold <= next_grid;
        grid_projector <= next_grid;
        grid_mask_low <= next_grid;
        grid_mask_high <= next_grid;
        next_grid <= ~next_grid;
      end

      if (pass_end) begin
        token_valid <= 14'd0;
        issuing <= ~symbol_end;
        grid_select <= ~grid_select;
        case (kind)
          KIND_LOAD: begin
            kind <= KIND_BUTTERFLY;
            transform_forward <= 1'b0;
            level <= 4'd9;
            grid_select <= 1'b0;
          end
          KIND_BUTTERFLY: begin
            if (~transform_forward & (level == 4'd0)) begin
              kind <= KIND_CLIP;
            end else if (transform_forward & (level == 4'd9)) begin
              kind <= KIND_PROJECT;
            end else if (transform_forward) begin
              level <= level + 4'd1;
            end else begin
              level <= level - 4'd1;
            end
          end
          KIND_CLIP: begin
            kind <= KIND_BUTTERFLY;
            transform_forward <= 1'b1;
            level <= 4'd0;
          end
          default: begin
            kind <= KIND_LOAD;
            iteration <= iteration + 3'd1;
          end
        endcase
        if (symbol_end) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Hand finished symbols over and report activity
  always @(posedge clk) begin
    if (reset) begin
      grid_release <= 2'b00;
      correction_full <= 2'b00;
      busy <= 1'b0;
    end else begin
      grid_release <= {finishing & process_grid, finishing & ~process_grid};
      correction_full <= (correction_full & ~correction_release) | {finishing & process_grid, finishing & ~process_grid};
      busy <= active | finishing | (|grid_full) | (|correction_full);
    end
  end

  // Register the schedule outputs
  always @(posedge clk) begin
    if (reset) begin
      grid0_enable <= 1'b0;
      grid0_write <= 1'b0;
      grid0_address <= 8'd0;
      grid1_enable <= 1'b0;
      grid1_write <= 1'b0;
      grid1_address <= 8'd0;
      input_enable <= 1'b0;
      input_address <= 7'd0;
      correction_enable <= 1'b0;
      correction_write <= 1'b0;
      correction_address <= 7'd0;
      read_select <= {8*DEPTH{1'b0}};
      bank_write <= {8*ENTRIES{1'b0}};
      bank_write_age2 <= {8*ENTRIES{1'b0}};
      bank_write_age3 <= {8*ENTRIES{1'b0}};
      upper_write_age4 <= {2*ENTRIES{1'b0}};
      bank_free <= {8*ENTRIES{1'b1}};
      word_source <= 5'd0;
      result_source <= 5'd0;
      forward <= 1'b0;
      exponent0 <= 9'd0;
      exponent1 <= 9'd0;
      load <= 1'b0;
      final_pass <= 1'b0;
      correction_zero <= 1'b0;
      capture0 <= 1'b0;
      capture1 <= 1'b0;
      reserved <= 4'd0;
      butterfly_enable <= 1'b0;
      clipper_enable <= 1'b0;
      projector_enable <= 1'b0;
    end else begin
      grid0_enable <= (grid_read & ~grid_select) | (grid_write & ~grid_write_target);
      grid0_write <= grid_write & ~grid_write_target;
      grid0_address <= (grid_write & ~grid_write_target) ? grid_write_address : grid_read_address;
      grid1_enable <= (grid_read & grid_select) | (grid_write & grid_write_target);
      grid1_write <= grid_write & grid_write_target;
      grid1_address <= (grid_write & grid_write_target) ? grid_write_address : grid_read_address;

      input_enable <= input_read;
      input_address <= spectrum_address;
      correction_enable <= correction_read | correction_store;
      correction_write <= correction_store;
      correction_address <= correction_store ? correction_store_address : spectrum_address;

      read_select <= read_select_next;
      bank_write <= bank_write_next;
      bank_write_age2 <= bank_write;
      bank_write_age3 <= bank_write_age2;
      upper_write_age4 <= bank_write_age3[ENTRIES*6 +: 2*ENTRIES];
      bank_free <= bank_free_next;
      word_source <= {sums_write,
                      word_write & grid_select & word_crossed,
                      word_write & grid_select & ~word_crossed,
                      word_write & ~grid_select & word_crossed,
                      word_write & ~grid_select & ~word_crossed};
      result_source <= {result_write, noise_write, lanes_crossed, lanes_paired, lanes_straight};

      forward <= transform_forward;
      exponent0 <= {stage_slot[3][7:1], stage_slot[3][0], 1'b0} << (4'd9 - level);
      exponent1 <= {stage_slot[3][7:1], stage_slot[3][0], 1'b1} << (4'd9 - level);
      load <= is_load;
      final_pass <= last_iteration;
      correction_zero <= first;
      capture0 <= (is_load & stage_valid[1] & ~stage_slot[1][7]) | (is_project & stage_valid[1] & (stage_slot[1][1:0] == 2'd0));
      capture1 <= is_project & stage_valid[1] & (stage_slot[1][1:0] == 2'd1);
      reserved <= mask[{stage_slot[3][7:2], 2'b00} +: 4];

      butterfly_enable <= is_butterfly;
      clipper_enable <= is_clip;
      projector_enable <= is_load | is_project;
    end
  end

  // Check that no write finds its bank full
  integer check_bank;

  always @(posedge clk) begin
    if (!reset) begin
      for (check_bank = 0; check_bank < 8; check_bank = check_bank + 1) begin
        assert (!bank_want[check_bank] || (bank_available[ENTRIES*check_bank +: ENTRIES] != {ENTRIES{1'b0}}));
      end
    end
  end

endmodule
