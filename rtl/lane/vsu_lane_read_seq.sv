// ----------------------------------------------------------------------------
// vsu_lane_read_seq.sv: field read sequencer and temporary allocation
// ----------------------------------------------------------------------------
module vsu_lane_read_seq #(
  parameter int TEMPS = 8
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     head_valid,
  input  logic                     head_unit,
  input  logic [1:0]               head_nf,
  input  logic [1:0]               head_eew,
  input  logic [15:0]              head_enables,
  input  logic [3:0]               pair_split,
  input  logic [3:0]               pair_first_bank,
  input  logic [3:0][1:0]          pair_bank_reads,
  input  logic [3:0][5:0]          pair_even_addr,
  input  logic [3:0][5:0]          pair_odd_addr,
  input  logic [3:0][5:0]          pair_second_addr,
  output logic                     head_done,

  input  logic                     release_valid,
  input  logic [2:0]               release_count,

  output logic [3:0]               read_en,
  output logic [3:0][5:0]          read_addr,

  output logic                     group_push,
  output logic                     group_index,

  output logic                     read_unit,
  output logic                     read_pair,
  output logic                     read_half,
  output logic                     read_bank,
  output logic                     read_split_first,
  output logic                     read_split_second,
  output logic [1:0]               read_eew,
  output logic [15:0]              read_enables,
  output logic [$clog2(TEMPS)-1:0] read_entry,
  output logic                     read_group_end,
  output logic                     read_done
);

  // Groups are two or four entries, so with an even TEMPS the ring is
  // counted in entry pairs and every group starts on an even entry.
  localparam int STEP          = TEMPS % 2 == 0 ? 2 : 1;
  localparam int POSITIONS     = TEMPS / STEP;
  localparam int POSITION_BITS = $clog2(POSITIONS);
  localparam int ENTRY_BITS    = $clog2(TEMPS);
  localparam int FREE_BITS     = $clog2(TEMPS + 1);
  localparam int BOOK_BITS     = $clog2(TEMPS + 8);

  // ==========================================================================
  // Item decode
  // ==========================================================================

  // Items are pair halves in read order: NF=2 reads lo then hi of pair 0,
  // NF=4 the lo halves of pairs 0 and 1 then their hi halves, NF=8 the lo
  // halves of pairs 0 to 3 then the hi halves. Every 4 items (or the whole
  // command for NF=2 and NF=4) form one group of temporaries.
  logic [2:0]            item;
  logic                  split_pending;
  logic [3:0]            pair_select;
  logic                  half;
  logic                  unit;
  logic                  last_item;
  logic [2:0]            group_size;
  logic                  conflict;
  logic                  item_done;
  logic                  group_first;
  logic                  group_end;
  logic                  command_done;
  logic                  stall;
  logic                  go;

  assign unit = head_unit;

  always_comb begin
    case (head_nf)
      2'd1: begin
        last_item  = item == 3'd1;
        group_size = 3'd2;
      end
      2'd2: begin
        last_item  = item == 3'd3;
        group_size = 3'd4;
      end
      default: begin
        last_item  = item == 3'd7;
        group_size = 3'd4;
      end
    endcase
  end

  assign conflict     = |(pair_select & pair_split);
  assign item_done    = !conflict || split_pending;
  assign group_first  = !unit && item[1:0] == 2'd0 && !split_pending;
  assign group_end    = !unit && item_done && (last_item || item[1:0] == 2'd3);
  assign command_done = unit || (item_done && last_item);

  // ==========================================================================
  // Issue check
  // ==========================================================================

  // booked counts the cycles from now to the last output edge already given
  // to earlier commands. A unit-stride chunk goes straight from the SRAMs to
  // the output register two edges after its read, so it waits until every
  // earlier chunk is out by then.
  logic [FREE_BITS-1:0]  free_count;
  logic [BOOK_BITS-1:0]  booked;
  logic [BOOK_BITS-1:0]  booked_next;
  logic [BOOK_BITS-1:0]  group_start;

  assign stall      = unit ? booked > BOOK_BITS'(1)
                           : group_first && free_count < FREE_BITS'(group_size);
  assign go         = head_valid && !stall;
  assign head_done  = go && command_done;
  assign group_push = go && group_first;
  assign group_index = item[2];

  // A group is written to the temporaries three edges after its last read
  // and can be emitted from the edge after that, once earlier chunks are out.
  assign group_start = booked >= BOOK_BITS'(3) ? booked + 1'b1 : BOOK_BITS'(4);

  always_comb begin
    if (go && unit) begin
      booked_next = BOOK_BITS'(1);
    end else if (go && group_end) begin
      booked_next = group_start + BOOK_BITS'(group_size) - BOOK_BITS'(2);
    end else if (booked != '0) begin
      booked_next = booked - 1'b1;
    end else begin
      booked_next = '0;
    end
  end

  // ==========================================================================
  // Temporary allocation
  // ==========================================================================

  // Ring pointers and free count
  logic [POSITION_BITS-1:0] alloc_pointer;
  logic [POSITION_BITS-1:0] group_base;
  logic [POSITION_BITS-1:0] item_base;
  logic [ENTRY_BITS:0]      entry_sum;
  logic [ENTRY_BITS-1:0]    item_entry;
  logic [POSITION_BITS:0]   alloc_sum;
  logic [FREE_BITS-1:0]     free_next;

  assign item_base  = group_first ? alloc_pointer : group_base;
  assign entry_sum  = (ENTRY_BITS + 1)'(item_base * STEP) + (ENTRY_BITS + 1)'(item[1:0]);
  assign item_entry = entry_sum >= (ENTRY_BITS + 1)'(TEMPS)
                    ? ENTRY_BITS'(entry_sum - (ENTRY_BITS + 1)'(TEMPS))
                    : ENTRY_BITS'(entry_sum);
  assign alloc_sum  = {1'b0, alloc_pointer} + (POSITION_BITS + 1)'(group_size / STEP);

  always_comb begin
    free_next = free_count;
    if (group_push) begin
      free_next = free_next - FREE_BITS'(group_size);
    end
    if (release_valid) begin
      free_next = free_next + FREE_BITS'(release_count);
    end
  end

  // ==========================================================================
  // SRAM reads
  // ==========================================================================

  // SRAM index is {bank, half}: even_lo, even_hi, odd_lo, odd_hi. The
  // addresses and banks of every pair come decoded from the head register,
  // so only the one-hot pair select lies between them and the SRAMs.
  logic [5:0] even_addr;
  logic [5:0] odd_addr;
  logic [5:0] second_addr;
  logic       first_bank;
  logic [1:0] bank_reads;
  logic [1:0] half_reads;

  always_comb begin
    even_addr   = '0;
    odd_addr    = '0;
    second_addr = '0;
    first_bank  = 1'b0;
    bank_reads  = '0;
    for (int j = 0; j < 4; j++) begin
      if (pair_select[j]) begin
        even_addr   = even_addr | pair_even_addr[j];
        odd_addr    = odd_addr | pair_odd_addr[j];
        second_addr = second_addr | pair_second_addr[j];
        first_bank  = first_bank | pair_first_bank[j];
        bank_reads  = bank_reads | pair_bank_reads[j];
      end
    end
  end

  assign read_addr[0] = split_pending ? second_addr : even_addr;
  assign read_addr[1] = split_pending ? second_addr : even_addr;
  assign read_addr[2] = split_pending ? second_addr : odd_addr;
  assign read_addr[3] = split_pending ? second_addr : odd_addr;

  assign half_reads = unit ? 2'b11 : {half, !half};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_en[k] = go && bank_reads[k / 2] && half_reads[k % 2];
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  // Pair and half of the next item
  logic [2:0] item_next;
  logic [1:0] pair_next;
  logic       half_next;

  always_comb begin
    item_next = item;
    if (go && command_done) begin
      item_next = '0;
    end else if (go && item_done) begin
      item_next = item + 1'b1;
    end
  end

  always_comb begin
    case (head_nf)
      2'd1: begin
        half_next = item_next[0];
        pair_next = 2'd0;
      end
      2'd2: begin
        half_next = item_next[1];
        pair_next = {1'b0, item_next[0]};
      end
      default: begin
        half_next = item_next[2];
        pair_next = item_next[1:0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      item          <= '0;
      pair_select   <= 4'b0001;
      half          <= 1'b0;
      split_pending <= 1'b0;
      alloc_pointer <= '0;
      group_base    <= '0;
      free_count    <= FREE_BITS'(TEMPS);
      booked        <= '0;
    end else begin
      item        <= item_next;
      pair_select <= 4'b0001 << pair_next;
      half        <= half_next;
      if (go) begin
        split_pending <= conflict && !split_pending;
      end
      if (group_push) begin
        group_base    <= alloc_pointer;
        alloc_pointer <= alloc_sum >= (POSITION_BITS + 1)'(POSITIONS)
                       ? POSITION_BITS'(alloc_sum - (POSITION_BITS + 1)'(POSITIONS))
                       : POSITION_BITS'(alloc_sum);
      end
      free_count <= free_next;
      booked     <= booked_next;
    end
  end

  // ==========================================================================
  // Read stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      read_unit         <= 1'b0;
      read_pair         <= 1'b0;
      read_split_first  <= 1'b0;
      read_split_second <= 1'b0;
      read_group_end    <= 1'b0;
      read_done         <= 1'b0;
    end else begin
      read_unit         <= go && unit;
      read_pair         <= go && !unit;
      read_split_first  <= go && conflict && !split_pending;
      read_split_second <= go && conflict && split_pending;
      read_group_end    <= go && group_end;
      read_done         <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    read_half    <= half;
    read_bank    <= first_bank;
    read_eew     <= head_eew;
    read_enables <= head_enables;
    read_entry   <= item_entry;
  end

endmodule
