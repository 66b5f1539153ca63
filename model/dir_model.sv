// ======================================================================
// dir_model.sv  transaction-level reference model of the slice
// ======================================================================

`timescale 1ns/1ps

package dir_model_pkg;

  // --------------------------------------------------------------------
  // Message codes
  // --------------------------------------------------------------------
  localparam int OP_READ_SHARED  = 0;
  localparam int OP_READ_UNIQUE  = 1;
  localparam int OP_CLEAN_UNIQUE = 2;
  localparam int OP_WRITE_BACK   = 3;
  localparam int OP_EVICT        = 4;

  localparam int SNP_SHARED      = 0;
  localparam int SNP_INV         = 1;
  localparam int SNP_SHARED_FWD  = 2;
  localparam int SNP_INV_FWD     = 3;

  localparam int GRANT_INVALID   = 0;
  localparam int GRANT_SHARED    = 1;
  localparam int GRANT_UNIQUE    = 2;

  localparam int SOURCE_NONE     = 0;
  localparam int SOURCE_L3       = 1;
  localparam int SOURCE_CORE     = 2;

  localparam int SETS            = 512;
  localparam int MAX_WAYS        = 16;

  // Decision rows, counted by the bench
  localparam int ROW_RS_INVALID      = 0;
  localparam int ROW_RS_SHARED       = 1;
  localparam int ROW_RS_OWNED_OTHER  = 2;
  localparam int ROW_RU_INVALID      = 3;
  localparam int ROW_RU_SHARED       = 4;
  localparam int ROW_RU_OWNED_OTHER  = 5;
  localparam int ROW_CU_SHARED_IN    = 6;
  localparam int ROW_CU_OWNED_SELF   = 7;
  localparam int ROW_WB_OWNED_SELF   = 8;
  localparam int ROW_WB_OTHER        = 9;
  localparam int ROW_EV_SHARED_IN    = 10;
  localparam int ROW_EV_OWNED_SELF   = 11;
  localparam int ROW_EV_OTHER        = 12;
  localparam int ROW_READ_OWNED_SELF = 13;
  localparam int ROW_RESERVED        = 14;
  localparam int ROW_VICTIM          = 15;
  localparam int ROWS                = 16;

  // --------------------------------------------------------------------
  // Outcome of one lookup
  // --------------------------------------------------------------------
  typedef struct {
    int        grant;
    int        source;
    bit        error;
    bit        l3_read;
    bit        snoop;
    int        snoop_op;
    bit [7:0]  snoop_targets;
    bit [45:0] snoop_line;
    bit        victim;
    int        way;
    int        row;
  } dir_outcome_t;

  // --------------------------------------------------------------------
  // Directory of one slice
  // --------------------------------------------------------------------
  class dir_model;
    int        ways;
    int        victim_pointer;
    bit        entry_valid [SETS][MAX_WAYS];
    bit        entry_owned [SETS][MAX_WAYS];
    bit [33:0] entry_tag   [SETS][MAX_WAYS];
    bit [7:0]  entry_cores [SETS][MAX_WAYS];

    function new(int ways_count);
      ways = ways_count;
      clear();
    endfunction

    function void clear();
      victim_pointer = 0;
      for (int set = 0; set < SETS; set++)
        for (int way = 0; way < MAX_WAYS; way++) begin
          entry_valid[set][way] = 0;
          entry_owned[set][way] = 0;
          entry_tag[set][way]   = '0;
          entry_cores[set][way] = '0;
        end
    endfunction

    static function int set_of(bit [45:0] line);
      return int'(line[11:3]);
    endfunction

    // Holders of a line as the directory sees them, for the bench
    function bit [7:0] holders(bit [45:0] line);
      int set = set_of(line);
      for (int way = 0; way < ways; way++)
        if (entry_valid[set][way] && entry_tag[set][way] == line[45:12])
          return entry_cores[set][way];
      return 8'h00;
    endfunction

    function int way_of(bit [45:0] line);
      int set = set_of(line);
      for (int way = 0; way < ways; way++)
        if (entry_valid[set][way] && entry_tag[set][way] == line[45:12])
          return way;
      return -1;
    endfunction

    function bit owned(bit [45:0] line);
      int set = set_of(line);
      for (int way = 0; way < ways; way++)
        if (entry_valid[set][way] && entry_tag[set][way] == line[45:12])
          return entry_owned[set][way];
      return 0;
    endfunction

    function int valid_ways(int set);
      int count = 0;
      for (int way = 0; way < ways; way++)
        count += entry_valid[set][way];
      return count;
    endfunction

    // ------------------------------------------------------------------
    // Lookup and update, in request order
    // ------------------------------------------------------------------
    function dir_outcome_t lookup(int op, int core, bit [45:0] line);
      dir_outcome_t result;
      int           set       = set_of(line);
      bit [33:0]    tag       = line[45:12];
      bit [7:0]     requester = 8'(1 << core);
      int           hit_way   = -1;
      bit           is_owned;
      bit [7:0]     cores;
      bit           allocate  = 0;

      result = '{grant: GRANT_INVALID, source: SOURCE_NONE, error: 0, l3_read: 0,
                 snoop: 0, snoop_op: 0, snoop_targets: 8'h00, snoop_line: line,
                 victim: 0, way: -1, row: 0};

      for (int way = 0; way < ways; way++)
        if (entry_valid[set][way] && entry_tag[set][way] == tag)
          hit_way = way;
      result.way = hit_way;
      is_owned = hit_way >= 0 && entry_owned[set][hit_way];
      cores    = hit_way >= 0 ? entry_cores[set][hit_way] : 8'h00;

      // CleanUnique outside its two own rows behaves as ReadUnique
      if (op == OP_CLEAN_UNIQUE) begin
        if (hit_way >= 0 && !is_owned && (cores & requester) != 0) begin
          result.row   = ROW_CU_SHARED_IN;
          result.grant = GRANT_UNIQUE;
          if ((cores & ~requester) != 0) begin
            result.snoop         = 1;
            result.snoop_op      = SNP_INV;
            result.snoop_targets = cores & ~requester;
          end
          entry_owned[set][hit_way] = 1;
          entry_cores[set][hit_way] = requester;
          return result;
        end
        if (hit_way >= 0 && is_owned && cores == requester) begin
          result.row   = ROW_CU_OWNED_SELF;
          result.grant = GRANT_UNIQUE;
          return result;
        end
        op = OP_READ_UNIQUE;
      end

      case (op)
        OP_READ_SHARED, OP_READ_UNIQUE: begin
          if (hit_way < 0) begin
            result.row     = op == OP_READ_SHARED ? ROW_RS_INVALID : ROW_RU_INVALID;
            result.grant   = GRANT_UNIQUE;
            result.source  = SOURCE_L3;
            result.l3_read = 1;
            allocate       = 1;
          end else if (is_owned && cores == requester) begin
            result.row   = ROW_READ_OWNED_SELF;
            result.grant = GRANT_UNIQUE;
            result.error = 1;
          end else if (is_owned) begin
            result.snoop         = 1;
            result.snoop_targets = cores;
            result.source        = SOURCE_CORE;
            if (op == OP_READ_SHARED) begin
              result.row      = ROW_RS_OWNED_OTHER;
              result.grant    = GRANT_SHARED;
              result.snoop_op = SNP_SHARED_FWD;
              entry_owned[set][hit_way] = 0;
              entry_cores[set][hit_way] = cores | requester;
            end else begin
              result.row      = ROW_RU_OWNED_OTHER;
              result.grant    = GRANT_UNIQUE;
              result.snoop_op = SNP_INV_FWD;
              entry_cores[set][hit_way] = requester;
            end
          end else if (op == OP_READ_SHARED) begin
            result.row     = ROW_RS_SHARED;
            result.grant   = GRANT_SHARED;
            result.source  = SOURCE_L3;
            result.l3_read = 1;
            entry_cores[set][hit_way] = cores | requester;
          end else begin
            result.row     = ROW_RU_SHARED;
            result.grant   = GRANT_UNIQUE;
            result.source  = SOURCE_L3;
            result.l3_read = 1;
            if ((cores & ~requester) != 0) begin
              result.snoop         = 1;
              result.snoop_op      = SNP_INV;
              result.snoop_targets = cores & ~requester;
            end
            entry_owned[set][hit_way] = 1;
            entry_cores[set][hit_way] = requester;
          end
        end

        OP_WRITE_BACK: begin
          if (hit_way >= 0 && is_owned && cores == requester) begin
            result.row = ROW_WB_OWNED_SELF;
            entry_valid[set][hit_way] = 0;
          end else begin
            result.row = ROW_WB_OTHER;
          end
        end

        OP_EVICT: begin
          if (hit_way >= 0 && !is_owned && (cores & requester) != 0) begin
            result.row = ROW_EV_SHARED_IN;
            entry_cores[set][hit_way] = cores & ~requester;
            if ((cores & ~requester) == 0)
              entry_valid[set][hit_way] = 0;
          end else if (hit_way >= 0 && is_owned && cores == requester) begin
            result.row = ROW_EV_OWNED_SELF;
            entry_valid[set][hit_way] = 0;
          end else begin
            result.row = ROW_EV_OTHER;
          end
        end

        default: begin
          result.row   = ROW_RESERVED;
          result.error = 1;
        end
      endcase

      if (allocate)
        result.way = allocate_way(set, tag, core, line, result);
      return result;
    endfunction

    // ------------------------------------------------------------------
    // Way choice on a miss
    // ------------------------------------------------------------------
    // First invalid way, else the round-robin pointer, which advances on
    // every eviction. The victim's holders get SnpInv for its own line.
    function int allocate_way(int set, bit [33:0] tag, int core, bit [45:0] line,
                              ref dir_outcome_t result);
      int way = -1;
      for (int index = ways - 1; index >= 0; index--)
        if (!entry_valid[set][index])
          way = index;
      if (way < 0) begin
        way                  = victim_pointer;
        victim_pointer       = (victim_pointer + 1) % ways;
        result.victim        = 1;
        result.snoop         = 1;
        result.snoop_op      = SNP_INV;
        result.snoop_targets = entry_cores[set][way];
        result.snoop_line    = {entry_tag[set][way], line[11:0]};
      end
      entry_valid[set][way] = 1;
      entry_owned[set][way] = 1;
      entry_tag[set][way]   = tag;
      entry_cores[set][way] = 8'(1 << core);
      return way;
    endfunction
  endclass

endpackage
