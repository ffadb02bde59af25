// Records of the reference model: one copy, one chunk, one destination write

typedef class Chunk;
typedef class Write;

class Copy;
  int id;
  int index;
  int stream;
  desc_t desc;
  longint accept_cycle;
  bit data_unchecked;
  int first_chunk = -1;
  int last_chunk = -1;
  int first_write = -1;
  int last_write = -1;
  bit read_error;
  bit write_error;
  bit retired;
  longint retire_cycle = -1;
  int unfreed;
  bit tags_released;

  // source blocks read for the copy, with the chunk that read each
  int source_reader[longint unsigned];

  function new(int id, desc_t desc, longint accept_cycle);
    this.id = id;
    this.stream = desc.stream;
    this.desc = desc;
    this.accept_cycle = accept_cycle;
  endfunction
endclass

class Chunk;
  int seq;
  int stream;
  Copy copy;
  bit is_release;
  bit is_first;
  bit is_last;
  longint unsigned src_va;
  longint unsigned dst_va;
  int length;
  int first_write;
  int last_write;

  // translation
  int tag = -1;
  longint request_cycle = -1;
  bit translated;
  longint translate_cycle = -1;
  bit in_replay;
  int faults;
  bit fault_counted;
  logic [7:0] fault_code;
  longint fault_cycle = -1;
  longint record_cycle = -1;

  // read: the source beats that the chunk spans, those that its own AR covers, and
  // the neighbours of the same copy that share its first or last beat
  bit ar_seen;
  longint ar_cycle = -1;
  int beats;
  int read_first;
  int read_beats;
  Chunk shares_first;
  Chunk shares_last;
  int beats_seen;
  int beats_present;
  longint beat_cycle[2] = '{-1, -1};
  longint r_done_cycle = -1;
  bit completed_last;
  bit read_error;
  bit [3:0] read_codes;

  // write and retirement
  bit write_error;
  int write_error_seq = -1;
  bit [3:0] write_codes;
  logic [1:0] write_first_code;
  bit retired;
  longint retire_cycle = -1;
  bit record_due;
  bit record_sent;
  int record_kind = -1;
  logic [7:0] record_code;
  int w_latency = -1;
  longint latency_start = -1;
  int w_extra;
  string latency_note = "not reached";
  bit tag_free;
  longint tag_free_cycle = -1;

  function new(int seq, Copy copy, bit is_release, longint unsigned src_va,
               longint unsigned dst_va, int length);
    this.seq = seq;
    this.copy = copy;
    this.stream = copy.stream;
    this.is_release = is_release;
    this.src_va = src_va;
    this.dst_va = dst_va;
    this.length = length;
  endfunction

  function string name();
    string kind = is_release ? "release chunk" : "chunk";
    return $sformatf("stream %0d %s %0d (copy %0d, tag %0d, src_va 0x%0h, dst_va 0x%0h, %0d bytes)",
                     stream, kind, seq, copy.id, tag, src_va, dst_va, length);
  endfunction
endclass

class Write;
  int seq;
  int stream;
  Copy copy;
  bit is_release;
  longint unsigned dst_va;
  logic [46:0] addr;
  strobe_t strobe;
  block_t data;
  strobe_t check;
  int first_chunk;
  int last_chunk;
  bit aw_seen;
  bit w_seen;
  bit b_seen;
  longint aw_cycle = -1;
  longint w_cycle = -1;
  longint b_cycle = -1;
  logic [1:0] bresp;

  function new(int seq, Copy copy, bit is_release, longint unsigned dst_va, logic [46:0] addr,
               strobe_t strobe);
    this.seq = seq;
    this.copy = copy;
    this.stream = copy.stream;
    this.is_release = is_release;
    this.dst_va = dst_va;
    this.addr = addr;
    this.strobe = strobe;
    this.check = strobe;
  endfunction

  function string name();
    string kind = is_release ? "release write" : "write";
    return $sformatf("stream %0d %s %0d (copy %0d, awaddr 0x%0h, strobe 0x%016h)",
                     stream, kind, seq, copy.id, addr, strobe);
  endfunction
endclass
