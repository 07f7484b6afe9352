-- Bank port and spill registers

-- The core has four slots a group, 16 groups a layer, four layers, a gap of
-- at least 3 and 20 cycles from the fourth read to the first write. The
-- model keeps the same structure at the smallest size at which writes meet
-- reads and both spill registers fill. All eight banks see the same reads
-- and writes in every cycle, so one bank stands for all of them.
--
-- The bound variant (AGE_UNREACHED, configuration age_bound of run.sh) runs
-- at the core's four slots, 20 cycles of latency and smallest gap, on eight
-- columns and two groups a layer, and asserts that no entry is held for
-- AGE_LIMIT cycles after the cycle it entered. The sequencer's free choice
-- to hold a read (idle) covers every longer gap and every stall, so the
-- bound holds for any schedule and gap.
const
  SLOTS : 2;
  GROUPS : 2;
  LAYERS : 4;
  COLUMNS : 4;
  GAP : 1;
  LATENCY : 4;
  PENDING_MAX : 4;

  -- three versions tell a stale read and a write out of order
  VERSIONS : 3;

  -- a read waits at most for the last write of its column to pass
  STALL_LIMIT : LATENCY + SLOTS;

  -- variants
  LATE_STALL : false;
  AGE_PRIORITY : false;
  AGE_UNREACHED : false;

  -- An entry is held for up to 4 cycles at this size (seen with the bound
  -- variant), so a limit of 2 stands in for a full layer and is reached.
  AGE_LIMIT : 2;

type
  Slot : 0..SLOTS-1;
  Group : 0..GROUPS-1;
  Layer : 0..LAYERS-1;
  Column : 0..COLUMNS-1;
  Address : 0..COLUMNS*GROUPS-1;
  Version : 0..VERSIONS-1;
  Due : 0..LATENCY+SLOTS-1;
  Occupancy : 0..2;
  Entry : 0..1;
  Age : 0..AGE_LIMIT;

  Access : record
    valid : boolean;
    address : Address;
    version : Version;
  end;

  Fetch : record
    valid : boolean;
    address : Address;
    version : Version;
    sram : Version;
  end;

  Spill : record
    address : Address;
    version : Version;
    age : Age;
  end;

var
  -- bank and reference
  bank : array [Address] of Version;
  expected : array [Address] of Version;

  -- read path
  read : Access;
  fetch : Fetch;

  -- write path
  lane : array [Slot] of Access;
  due : array [Due] of Access;
  spill : array [Entry] of Spill;
  occupancy : Occupancy;

  -- sequencer
  layer : Layer;
  group : Group;
  slot : Slot;
  gap : 0..GAP;
  pending : array [Column] of 0..PENDING_MAX;
  owner : array [Column] of Layer;
  stalled : 0..STALL_LIMIT;

  -- loader
  load_request : boolean;

-- Schedule table, with the column pairs of the default base matrix: layers
-- 0 and 1 share no column, nor do layers 2 and 3, and the shared column comes
-- first in layer 2 and last in layer 0. The shift alternates, so the first
-- group of a layer reads the position that the previous layer wrote last.
function column_of(l : Layer; s : Slot) : Column;
begin
  if SLOTS = 2 then
    switch l
    case 0: return s;
    case 1: return 2 + s;
    case 2: return 2 - 2 * s;
    else return 1 + 2 * s;
    end;
  end;
  -- four slots on eight columns: layers 2 and 3 each take two columns of
  -- layer 0 and two of layer 1, and start on a column that layer 1 or
  -- layer 0 writes last
  switch l
  case 0: return s;
  case 1: return SLOTS + s;
  case 2: if s % 2 = 0 then return 2 * SLOTS - 1 - s; else return s - 1; end;
  else if s % 2 = 0 then return SLOTS - 1 - s; else return SLOTS + s - 1; end;
  end;
end;

function address_of(l : Layer; g : Group; s : Slot) : Address;
begin
  return column_of(l, s) * GROUPS + (g + l * (GROUPS - 1)) % GROUPS;
end;

function column_at(a : Address) : Column;
begin
  return a / GROUPS;
end;

procedure clear_access(var a : Access);
begin
  undefine a;
  a.valid := false;
end;

procedure write_bank(a : Address; v : Version);
begin
  assert v = (bank[a] + 1) % VERSIONS "writes reach the bank in order";
  bank[a] := v;
end;

startstate
begin
  for a : Address do
    bank[a] := 0;
    expected[a] := 0;
  end;

  clear_access(read);
  undefine fetch;
  fetch.valid := false;
  for s : Slot do
    clear_access(lane[s]);
  end;
  for d : Due do
    clear_access(due[d]);
  end;
  undefine spill;
  occupancy := 0;

  layer := 0;
  group := 0;
  slot := 0;
  gap := 0;
  for c : Column do
    pending[c] := 0;
    owner[c] := 0;
  end;
  stalled := 0;

  load_request := false;
end;

-- One rule is one clock cycle. The sequencer may hold back a read that it
-- could issue (idle), which covers longer gaps and the stalls left out of
-- the model, and the loader may raise a request at any time.
ruleset idle : boolean; load : boolean do
rule "cycle"
var
  data : Version;
  arriving : Access;
  start_occupancy : Occupancy;
  port_users : 0..4;
  wants : boolean;
  column : Column;
  address : Address;
  wait_posterior : boolean;
  spill_block : boolean;
  age_stall : boolean;
begin
  -- register read data, with bypass from the spill registers
  if fetch.valid then
    data := fetch.sram;
    for e : Entry do
      if e < occupancy then
        if spill[e].address = fetch.address then
          data := spill[e].version;
          cover "bypass" true;
        end;
      end;
    end;
    assert data = fetch.version "read returns the latest write";
  end;

  -- arbitrate the bank port
  arriving := due[0];
  start_occupancy := occupancy;
  port_users := 0;

  if read.valid then
    fetch.valid := true;
    fetch.address := read.address;
    fetch.version := read.version;
    fetch.sram := bank[read.address];
    port_users := port_users + 1;
  else
    undefine fetch;
    fetch.valid := false;
  end;

  -- drain the oldest spill register
  if !read.valid & occupancy > 0 then
    write_bank(spill[0].address, spill[0].version);
    spill[0] := spill[1];
    undefine spill[1];
    occupancy := occupancy - 1;
    port_users := port_users + 1;
  end;

  -- age the waiting entries
  if AGE_PRIORITY then
    for e : Entry do
      if e < occupancy then
        if spill[e].age < AGE_LIMIT then
          spill[e].age := spill[e].age + 1;
        end;
      end;
    end;
  end;

  -- write the arriving write to the bank or spill it
  if arriving.valid then
    if !read.valid & start_occupancy = 0 then
      write_bank(arriving.address, arriving.version);
      port_users := port_users + 1;
    else
      assert occupancy < 2 "write finds a free spill register";
      for e : Entry do
        if e < occupancy then
          assert spill[e].address != arriving.address "one write per address in the spill registers";
        end;
      end;
      spill[occupancy].address := arriving.address;
      spill[occupancy].version := arriving.version;
      spill[occupancy].age := 0;
      occupancy := occupancy + 1;
      cover "spill full" occupancy = 2;
    end;
    pending[column_at(arriving.address)] := pending[column_at(arriving.address)] - 1;
  end;

  -- give a free cycle to the loader
  if load_request & !read.valid & !arriving.valid & start_occupancy = 0 then
    load_request := false;
    port_users := port_users + 1;
    cover "loader write" true;
  end;
  assert port_users <= 1 "bank port serves one access";

  if load & !load_request then
    load_request := true;
  end;

  -- advance the write pipeline
  for d : Due do
    if d < LATENCY + SLOTS - 1 then
      due[d] := due[d + 1];
    else
      clear_access(due[d]);
    end;
  end;

  -- decide the read of the next cycle
  wants := gap = 0;
  column := column_of(layer, slot);
  address := address_of(layer, group, slot);
  wait_posterior := pending[column] > 0 & owner[column] != layer;

  -- The late variant looks at the write of this cycle instead of the next
  -- one, so it stalls a cycle after the read that meets the write.
  if LATE_STALL then
    spill_block := arriving.valid & start_occupancy = 2;
  else
    spill_block := due[0].valid & occupancy = 2;
  end;

  -- stall for an entry that has waited too long
  age_stall := AGE_PRIORITY & occupancy > 0;
  if age_stall then
    age_stall := spill[0].age >= AGE_LIMIT;
  end;

  -- the bound variant asserts that no entry waits AGE_LIMIT cycles
  if AGE_UNREACHED then
    assert !age_stall "no entry waits for the age limit";
  end;

  -- count the cycles in which a read is held
  if wants & (wait_posterior | spill_block | age_stall) then
    cover "posterior wait" wait_posterior;
    cover "spill stall" spill_block;
    cover "age stall" age_stall | !AGE_PRIORITY | AGE_UNREACHED;
    assert stalled < STALL_LIMIT "sequencer is not held indefinitely";
    stalled := stalled + 1;
  else
    stalled := 0;
  end;

  -- issue the read and push its write tag
  if wants & !wait_posterior & !spill_block & !age_stall & !idle then
    read.valid := true;
    read.address := address;
    read.version := expected[address];
    expected[address] := (expected[address] + 1) % VERSIONS;

    lane[slot].valid := true;
    lane[slot].address := address;
    lane[slot].version := expected[address];

    assert pending[column] < PENDING_MAX "pending count fits";
    pending[column] := pending[column] + 1;
    owner[column] := layer;

    -- the lanes return the group a fixed time after its last read
    if slot = SLOTS - 1 then
      for s : Slot do
        assert !due[LATENCY + s].valid "write bursts do not overlap";
        due[LATENCY + s] := lane[s];
        clear_access(lane[s]);
      end;
      slot := 0;
      gap := GAP;
      if group = GROUPS - 1 then
        group := 0;
        layer := (layer + 1) % LAYERS;
      else
        group := group + 1;
      end;
    else
      slot := slot + 1;
    end;
  else
    clear_access(read);
    if gap > 0 then
      gap := gap - 1;
    end;
  end;
end;
end;

liveness "reads keep being issued" read.valid;
liveness "loader is served" !load_request;
