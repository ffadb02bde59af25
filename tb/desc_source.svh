// Descriptor source; it is not reset with the core

typedef struct {
  logic valid;
  logic [255:0] data;
} desc_drive_t;

class DescSource;
  RefModel ref_model;
  Rng rng;

  int gap_pm = 0;
  logic [255:0] queue_data[$];
  bit queue_unchecked[$];
  desc_drive_t drive;
  bit current_unchecked;
  longint accepted;
  longint last_accept_cycle;
  longint accept_cycle_of_first;
  bit hold_prev;
  logic [255:0] data_prev;

  function new(RefModel ref_model, longint unsigned seed);
    this.ref_model = ref_model;
    rng = new(seed ^ 64'hD35C_0000_0000_0007);
    drive = '{default: '0};
    current_unchecked = 0;
    accepted = 0;
    last_accept_cycle = -1;
    accept_cycle_of_first = -1;
    hold_prev = 0;
  endfunction

  function void push(desc_t d, bit unchecked = 0);
    logic [255:0] filler;
    for (int i = 0; i < 4; i++) filler[64*i +: 64] = rng.next();
    // reserved bits and sem_va[2:0] carry noise
    d.sem_va = (d.sem_va & ~64'd7) | (rng.next() & 64'd7);
    queue_data.push_back(pack_desc(d, filler));
    queue_unchecked.push_back(unchecked);
  endfunction

  function int pending();
    return queue_data.size() + (drive.valid ? 1 : 0);
  endfunction

  // core_up: the core takes descriptors at this edge
  function void step(logic desc_ready, bit core_up);
    if (drive.valid && desc_ready === 1'b1) begin
      if (core_up) ref_model.accept_desc(drive.data, current_unchecked, cycle);
      accepted++;
      last_accept_cycle = cycle;
      if (accept_cycle_of_first < 0) accept_cycle_of_first = cycle;
      drive.valid = 0;
    end
    if (!drive.valid && queue_data.size() > 0 && !(gap_pm > 0 && rng.chance(gap_pm))) begin
      drive.valid = 1;
      drive.data = queue_data.pop_front();
      current_unchecked = queue_unchecked.pop_front();
    end
  endfunction
endclass
