// One result bank as the framer should send it.
class frd_bank;
  int        lane;
  int        bank;
  int        frame;
  longint    handover_edge;
  realtime   handover_time;
  bit [31:0] words [256];
  bit        known [256];
  bit        optional;                   // the frame may have overrun, so the bank may never come
  bit        discardable;                // memory BIST may discard it before or during its drain
  realtime   abandon_after;              // a core reset ends its drain after this time (0 when none)
  int        sent;                       // words sent of the current attempt
endclass


// A push onto a queue that sits in an array indexed by a variable is lost in Verilator 5.046, so per-lane queues
// are objects of their own.
class frd_bank_list;
  frd_bank items [$];

  function void push_back(frd_bank item);
    items.push_back(item);
  endfunction

  function frd_bank pop_front();
    return items.pop_front();
  endfunction

  function int size();
    return items.size();
  endfunction

  function frd_bank get(int index);
    return items[index];
  endfunction

  function void delete();
    items.delete();
  endfunction

  function void swap_first();
    frd_bank first = items[0];
    items[0] = items[1];
    items[1] = first;
  endfunction
endclass

// Banks 0 and 1 of one lane handed over one edge apart, as the framer should send them.
class frd_bank_pair;
  frd_bank   first;                      // bank 0, handed over first
  frd_bank   second;                     // bank 1, one edge later
  realtime   phase;                      // from the latest clk_fr rising edge to the bank 0 hand-over edge
  bit        first_seen;
  bit        second_seen;
endclass
