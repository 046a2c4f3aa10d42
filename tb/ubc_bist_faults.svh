// Faults in one SRAM model for the BIST fault runs, included in a bench
// module that defines BIST_FAULT_CLOCK, BIST_FAULT_COEF, BIST_FAULT_STATE and
// BIST_FAULT_GRANT (the memory arrays of the kit's models it reaches).

  string fault_kind = "none";
  string fault_memory = "none";
  int fault_word = 0;
  int fault_bit = 0;
  int aggressor_word = 0;
  int aggressor_bit = 0;
  int alias_word = 0;
  bit fault_value = 0;
  int fault_hits = 0;

  function automatic logic [63:0] fault_read(int word);
    case (fault_memory)
      "coef": return {16'd0, `BIST_FAULT_COEF[word]};
      "state": return `BIST_FAULT_STATE[word];
      "grant": return `BIST_FAULT_GRANT[word];
      default: return 64'd0;
    endcase
  endfunction

  function automatic void fault_write(int word, logic [63:0] value);
    case (fault_memory)
      "coef": `BIST_FAULT_COEF[word] = value[47:0];
      "state": `BIST_FAULT_STATE[word] = value;
      "grant": `BIST_FAULT_GRANT[word] = value;
      default: ;
    endcase
  endfunction

  function automatic void fault_set_bit(int word, int position, logic value);
    logic [63:0] data;
    data = fault_read(word);
    if (data[position] !== value) begin
      data[position] = value;
      fault_write(word, data);
      fault_hits++;
    end
  endfunction

  // Level whose BIST must fail, as the bit of BIST_STATUS that reports it
  function automatic int fault_status_bit();
    case (fault_memory)
      "grant": return 1;
      "state": return 3;
      "coef": return 5;
      default: return -1;
    endcase
  endfunction

  function automatic void fault_setup();
    void'($value$plusargs("fault=%s", fault_kind));
    void'($value$plusargs("fault_memory=%s", fault_memory));
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("aggressor_word=%d", aggressor_word));
    void'($value$plusargs("aggressor_bit=%d", aggressor_bit));
    void'($value$plusargs("alias_word=%d", alias_word));
    void'($value$plusargs("fault_value=%d", fault_value));
    $display("fault %s in %s, word %0d bit %0d, aggressor word %0d bit %0d, alias word %0d, value %0d",
             fault_kind, fault_memory, fault_word, fault_bit, aggressor_word, aggressor_bit, alias_word, fault_value);
  endfunction

  // The cells are disturbed half a nanosecond after each clock edge, once
  // the model has written, and before the next edge reads.
  logic victim_before = 1'bx;
  logic aggressor_before = 1'bx;
  logic [63:0] alias_before [2];

  always @(posedge `BIST_FAULT_CLOCK) begin
    logic [63:0] data;
    logic [63:0] other;
    #0.5;
    case (fault_kind)
      "sa0": fault_set_bit(fault_word, fault_bit, 1'b0);
      "sa1": fault_set_bit(fault_word, fault_bit, 1'b1);

      // The cell cannot make the transition named
      "tf_up", "tf_down": begin
        data = fault_read(fault_word);
        if (fault_kind == "tf_up" && victim_before === 1'b0 && data[fault_bit] === 1'b1)
          fault_set_bit(fault_word, fault_bit, 1'b0);
        if (fault_kind == "tf_down" && victim_before === 1'b1 && data[fault_bit] === 1'b0)
          fault_set_bit(fault_word, fault_bit, 1'b1);
        data = fault_read(fault_word);
        victim_before = data[fault_bit];
      end

      // Coupling: a rising aggressor inverts the victim (inversion) or
      // forces it to fault_value (idempotent), or the victim holds
      // fault_value while the aggressor holds 1 (state)
      "cf_in", "cf_id", "cf_st": begin
        data = fault_read(aggressor_word);
        other = fault_read(fault_word);
        if (fault_kind == "cf_in" && aggressor_before === 1'b0 && data[aggressor_bit] === 1'b1)
          fault_set_bit(fault_word, fault_bit, !other[fault_bit]);
        if (fault_kind == "cf_id" && aggressor_before === 1'b0 && data[aggressor_bit] === 1'b1)
          fault_set_bit(fault_word, fault_bit, fault_value);
        if (fault_kind == "cf_st" && data[aggressor_bit] === 1'b1)
          fault_set_bit(fault_word, fault_bit, fault_value);
        aggressor_before = data[aggressor_bit];
      end

      // Address decoder: two addresses select one and the same word
      "af": begin
        data = fault_read(fault_word);
        other = fault_read(alias_word);
        if (data !== alias_before[0]) begin
          fault_write(alias_word, data);
          fault_hits++;
        end else if (other !== alias_before[1]) begin
          fault_write(fault_word, other);
          fault_hits++;
        end
        alias_before[0] = fault_read(fault_word);
        alias_before[1] = fault_read(alias_word);
      end

      "none": ;
      default: $error("unknown fault %s", fault_kind);
    endcase
  end
