// ----------------------------------------------------------------------------
// vsu_model_pkg.sv: reference model of the store line port
// ----------------------------------------------------------------------------
package vsu_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int REGISTERS   = 128;
  localparam int LINE_BYTES  = 64;
  localparam int CREDITS     = 16;
  localparam int RESET_EDGES = 8;
  localparam int VERSIONS    = 64;

  // ==========================================================================
  // Store descriptor
  // ==========================================================================
  typedef struct packed {
    logic [7:0]  reserved_high;
    logic [55:0] fields;
    logic [4:0]  reserved_low;
    logic [6:0]  vl;
    logic [1:0]  eew;
    logic [1:0]  nf;
    logic [47:0] addr;
  } store_desc_t;

  function automatic store_desc_t make_desc(logic [47:0] addr, int nf_code, int eew_code,
                                            int vl, logic [55:0] fields);
    store_desc_t desc;
    desc               = '0;
    desc.addr          = addr;
    desc.nf            = nf_code[1:0];
    desc.eew           = eew_code[1:0];
    desc.vl            = vl[6:0];
    desc.fields        = fields;
    return desc;
  endfunction

  function automatic int field_count(store_desc_t desc);
    return 1 << desc.nf;
  endfunction

  function automatic int element_bytes(store_desc_t desc);
    return 1 << desc.eew;
  endfunction

  function automatic int field_register(store_desc_t desc, int field);
    return int'(desc.fields[7*field +: 7]);
  endfunction

  function automatic int store_bytes(store_desc_t desc);
    return int'(desc.vl) * field_count(desc) * element_bytes(desc);
  endfunction

  function automatic int line_count(store_desc_t desc);
    return (int'(desc.addr[5:0]) + store_bytes(desc) + LINE_BYTES - 1) / LINE_BYTES;
  endfunction

  function automatic bit uses_register(store_desc_t desc, int number);
    for (int field = 0; field < field_count(desc); field++) begin
      if (field_register(desc, field) == number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string describe(store_desc_t desc);
    string text;
    text = $sformatf("addr=0x%0h nf=%0d eb=%0d vl=%0d regs=", desc.addr, field_count(desc),
                     element_bytes(desc), desc.vl);
    for (int field = 0; field < field_count(desc); field++) begin
      text = {text, $sformatf("%s%0d", (field == 0) ? "" : ",", field_register(desc, field))};
    end
    return text;
  endfunction

  // ==========================================================================
  // Expected line
  // ==========================================================================
  class vsu_line;
    int unsigned  store_id;
    int unsigned  index;
    store_desc_t  desc;
    logic [47:0]  addr;
    logic [63:0]  be;
    logic [511:0] data;
    logic [63:0]  unknown;
    logic [7:0]   newer [64][$];
    int           field [64];
    int           offset [64];

    function new();
      store_id  = 0;
      index     = 0;
      desc      = '0;
      addr      = '0;
      be        = '0;
      data      = '0;
      unknown   = '0;
      foreach (field[b]) begin
        field[b]  = -1;
        offset[b] = 0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Register copy and line generator
  // ==========================================================================
  class vsu_model;
    logic [511:0]      registers [REGISTERS];
    bit                written [REGISTERS];
    vsu_line           expected [$];
    int unsigned       next_store_id;
    int unsigned       lines_checked;
    longint unsigned   bytes_checked;
    longint unsigned   bytes_unknown;
    longint unsigned   bytes_either;
    bit [VERSIONS-1:0] versions_left [longint unsigned];

    function new();
      next_store_id = 0;
      lines_checked = 0;
      bytes_checked = 0;
      bytes_unknown = 0;
      bytes_either  = 0;
      foreach (registers[r]) begin
        registers[r] = '0;
      end
      reset();
    endfunction

    // Main reset drops every store in flight and leaves the copy undefined
    function void reset();
      foreach (written[r]) begin
        written[r] = 1'b0;
      end
      expected.delete();
      versions_left.delete();
    endfunction

    function void writeback(int number, logic [511:0] value);
      registers[number] = value;
      written[number]   = 1'b1;
    endfunction

    // Accepted store to lines
    function int unsigned accept(store_desc_t desc, logic [63:0] mask);
      int unsigned id;
      int          nf;
      int          eb;
      int          length;
      int          start;
      int          lines;
      id     = next_store_id;
      next_store_id++;
      nf     = field_count(desc);
      eb     = element_bytes(desc);
      length = store_bytes(desc);
      start  = int'(desc.addr[5:0]);
      lines  = line_count(desc);

      for (int line = 0; line < lines; line++) begin
        vsu_line item;
        item          = new();
        item.store_id = id;
        item.index    = line;
        item.desc     = desc;
        item.addr     = {desc.addr[47:6], 6'b0} + 48'(LINE_BYTES * line);

        for (int b = 0; b < LINE_BYTES; b++) begin
          int position;
          int element;
          int field;
          int number;
          int source;
          position = LINE_BYTES * line + b - start;
          if (position < 0 || position >= length) begin
            continue;
          end
          element          = position / (nf * eb);
          field            = (position / eb) % nf;
          number           = field_register(desc, field);
          source           = element * eb + position % eb;
          item.field[b]    = field;
          item.offset[b]   = source;
          item.data[8*b +: 8] = registers[number][8*source +: 8];
          if (mask[element]) begin
            item.be[b]      = 1'b1;
            item.unknown[b] = !written[number];
          end
        end

        expected.push_back(item);
      end
      return id;
    endfunction

    // A writeback that a test lands on purpose before the read-done pulse is
    // kept beside the earlier ones. Each 8-byte word of that register is then
    // the old word or the word of one of these writebacks, since the copy can
    // be read between any two of them.
    function void late_writeback(int unsigned store_id, int number, logic [511:0] value);
      foreach (expected[l]) begin
        if (expected[l].store_id != store_id) begin
          continue;
        end
        for (int b = 0; b < LINE_BYTES; b++) begin
          int field;
          field = expected[l].field[b];
          if (field < 0 || field_register(expected[l].desc, field) != number) begin
            continue;
          end
          expected[l].newer[b].push_back(value[8*expected[l].offset[b] +: 8]);
        end
      end
    endfunction

    function int pending_lines();
      return expected.size();
    endfunction

    // Compare one presented line with the oldest expected line
    function bit check_line(logic [47:0] addr, logic [63:0] be, logic [511:0] data,
                            output string message);
      vsu_line item;
      message = "";
      if (expected.size() == 0) begin
        message = $sformatf("unexpected line addr=0x%0h be=0x%016h, no line is expected",
                            addr, be);
        return 1'b0;
      end
      item = expected.pop_front();
      lines_checked++;

      if (addr !== item.addr || be !== item.be) begin
        message = $sformatf({"store %0d (%s) line %0d: expected addr=0x%0h be=0x%016h, ",
                             "got addr=0x%0h be=0x%016h"},
                            item.store_id, describe(item.desc), item.index, item.addr, item.be,
                            addr, be);
        return 1'b0;
      end

      for (int b = 0; b < LINE_BYTES; b++) begin
        logic [7:0]        actual;
        logic [7:0]        old_byte;
        longint unsigned   group;
        bit [VERSIONS-1:0] allowed;
        string             newer_text;
        if (!item.be[b]) begin
          continue;
        end
        if (item.unknown[b]) begin
          bytes_unknown++;
          continue;
        end
        actual   = data[8*b +: 8];
        old_byte = item.data[8*b +: 8];
        bytes_checked++;

        if (item.newer[b].size() == 0) begin
          if (actual !== old_byte) begin
            message = $sformatf({"store %0d (%s) line %0d addr=0x%0h byte %0d (field %0d, ",
                                 "register byte %0d): expected 0x%02h, got 0x%02h"},
                                item.store_id, describe(item.desc), item.index, item.addr, b,
                                item.field[b], item.offset[b], old_byte, actual);
            return 1'b0;
          end
          continue;
        end

        // Versions of the word that this byte still allows, old first
        bytes_either++;
        if (item.newer[b].size() >= VERSIONS) begin
          message = $sformatf("store %0d line %0d byte %0d: more than %0d early writebacks",
                              item.store_id, item.index, b, VERSIONS - 1);
          return 1'b0;
        end
        allowed    = '0;
        allowed[0] = actual === old_byte;
        newer_text = "";
        foreach (item.newer[b][w]) begin
          allowed[w + 1] = actual === item.newer[b][w];
          newer_text     = {newer_text, $sformatf(" 0x%02h", item.newer[b][w])};
        end
        if (allowed == 0) begin
          message = $sformatf("store %0d line %0d byte %0d: got 0x%02h, neither old 0x%02h nor new%s",
                              item.store_id, item.index, b, actual, old_byte, newer_text);
          return 1'b0;
        end

        group = 64'(item.store_id) * 64 + 64'(item.field[b] * 8 + item.offset[b] / 8);
        if (versions_left.exists(group)) begin
          allowed &= versions_left[group];
        end
        if (allowed == 0) begin
          message = $sformatf({"store %0d line %0d byte %0d: field %0d word %0d mixes two ",
                               "versions of the register"},
                              item.store_id, item.index, b, item.field[b], item.offset[b] / 8);
          return 1'b0;
        end
        versions_left[group] = allowed;
      end
      return 1'b1;
    endfunction
  endclass

endpackage
