-- Register port handshake

const
  VALUES : 3;
  RESET_CYCLES : 8;

  -- fewest clk_dec edges between two clk_reg edges, 0 for any order
  DEC_EDGES : 1;

  -- variants
  RESET_CLEARS_ACK : false;

type
  Value : 0..VALUES-1;
  ResetCount : 0..RESET_CYCLES-1;

  -- reg_we, reg_addr and reg_wdata, for one register that the decoder reset
  -- clears (SCRATCH)
  Command : record
    write : boolean;
    data : Value;
  end;

  -- ghost fields ride along with the registers they describe: current marks
  -- contents that belong to the master's latest request
  Held : record
    command : Command;
    current : boolean;
    performed : boolean;
  end;

  ReadData : record
    value : Value;
    current : boolean;
  end;

  Reset : record
    active : boolean;
    remaining : ResetCount;
  end;

  Action : enum { STAY, READ, WRITE_1, WRITE_2, ABANDON };
  MasterState : enum { MASTER_IDLE, MASTER_REQUEST, MASTER_RELEASE };
  PortState : enum { PORT_IDLE, PORT_WAIT, PORT_ACKED, PORT_RELEASE, PORT_FLUSH };

var
  -- master (clk_reg), with what became of its latest request
  master : MasterState;
  reg_req : boolean;
  command : Command;
  performed : boolean;
  cleared : boolean;
  abandoned : boolean;

  -- register_port (clk_reg)
  port : PortState;
  request : boolean;
  reg_ack : boolean;
  held : Held;
  reg_rdata : ReadData;
  ack_sync : array [0..1] of boolean;

  -- register_file (clk_dec)
  acknowledge : boolean;
  request_sync : array [0..1] of boolean;
  held_rdata : ReadData;
  target : Value;

  -- resets
  reg_reset : Reset;
  dec_reset : Reset;
  quiet : boolean;

  -- clock ratio
  dec_edges : 0..DEC_EDGES;

  -- changes since the last edge of the other clock
  request_changed : boolean;
  acknowledge_changed : boolean;
  held_changed : boolean;
  rdata_changed : boolean;

function same_command(a : Command; b : Command) : boolean;
begin
  if isundefined(a.write) | isundefined(b.write) then
    return false;
  elsif a.write != b.write then
    return false;
  elsif a.write then
    return a.data = b.data;
  else
    return true;
  end;
end;

-- A reset starts at any edge and lasts at least RESET_CYCLES edges of its
-- own clock. Once quiet is set no new reset starts.
function step_reset(var r : Reset; asked : boolean) : boolean;
begin
  if r.active & r.remaining > 0 then
    r.remaining := r.remaining - 1;
  elsif r.active then
    r.active := asked & !quiet;
  elsif asked & !quiet then
    r.active := true;
    r.remaining := RESET_CYCLES - 1;
  end;
  return r.active;
end;

startstate
begin
  master := MASTER_IDLE;
  reg_req := false;
  undefine command;
  performed := false;
  cleared := false;
  abandoned := false;

  port := PORT_IDLE;
  request := false;
  reg_ack := false;
  undefine held;
  undefine reg_rdata;
  ack_sync[0] := false;
  ack_sync[1] := false;

  acknowledge := false;
  request_sync[0] := false;
  request_sync[1] := false;
  undefine held_rdata;
  target := 0;

  reg_reset.active := false;
  reg_reset.remaining := 0;
  dec_reset.active := false;
  dec_reset.remaining := 0;
  quiet := false;

  dec_edges := DEC_EDGES;

  request_changed := false;
  acknowledge_changed := false;
  held_changed := false;
  rdata_changed := false;
end;

-- A multi-bit register is torn when the other clock samples it on its first
-- edge after a change, since the change can fall inside the setup window.
-- The first synchronizer flop may miss a change on that same edge (settle).

ruleset asked : boolean; settle : boolean; action : Action do
rule "clk_reg edge"
  dec_edges = DEC_EDGES
==>
var
  reset : boolean;
  ack_seen : boolean;
  request_before : boolean;
begin
  reset := step_reset(reg_reset, asked);
  dec_edges := 0;
  ack_seen := ack_sync[1];
  request_before := request;

  -- check a completed request in the master
  switch master
  case MASTER_REQUEST:
    if reg_ack then
      assert performed "request is performed before its acknowledge";
      if command.write then
        assert target = command.data | (cleared & target = 0) "target holds the new value";
      else
        assert reg_rdata.current "read data belongs to this request";
      end;
      master := MASTER_RELEASE;
    end;
  case MASTER_RELEASE:
    if !reg_ack then
      master := MASTER_IDLE;
    end;
  else
  end;

  -- run the port
  if reset then
    port := PORT_FLUSH;
    request := false;
    reg_ack := false;
  else
    switch port
    case PORT_IDLE, PORT_FLUSH:
      if port = PORT_IDLE then
        assert !ack_seen "port sees no acknowledge while idle";
      end;
      if reg_req & !ack_seen then
        if !same_command(held.command, command) then
          held_changed := true;
        end;
        held.command := command;
        held.current := true;
        held.performed := false;
        request := true;
        port := PORT_WAIT;
      elsif !ack_seen then
        port := PORT_IDLE;
      end;
    case PORT_WAIT:
      if ack_seen then
        if !held.command.write then
          assert !rdata_changed "read data is stable when sampled";
        end;
        reg_rdata := held_rdata;
        reg_ack := true;
        port := PORT_ACKED;
      end;
    case PORT_ACKED:
      assert ack_seen "acknowledge stays up until the request falls";
      if !reg_req then
        request := false;
        port := PORT_RELEASE;
      end;
    case PORT_RELEASE:
      if !ack_seen then
        reg_ack := false;
        port := PORT_IDLE;
      end;
    end;
  end;

  -- drive the master request, which may be dropped during a port reset
  if master = MASTER_RELEASE & reg_req then
    reg_req := false;
    undefine command;
  elsif master = MASTER_REQUEST & reg_reset.active & !quiet & action = ABANDON then
    master := MASTER_IDLE;
    reg_req := false;
    undefine command;
    abandoned := true;
  elsif master = MASTER_IDLE & action != STAY & action != ABANDON then
    master := MASTER_REQUEST;
    reg_req := true;
    switch action
    case READ:
      command.write := false;
      undefine command.data;
    case WRITE_1:
      command.write := true;
      command.data := 1;
    else
      command.write := true;
      command.data := 2;
    end;
    if !isundefined(held.current) then
      held.current := false;
    end;
    if !isundefined(held_rdata.current) then
      held_rdata.current := false;
    end;
    if !isundefined(reg_rdata.current) then
      reg_rdata.current := false;
    end;
    performed := false;
    cleared := false;
    abandoned := false;
  end;

  -- shift the acknowledge synchronizer
  ack_sync[1] := ack_sync[0];
  if !acknowledge_changed | settle then
    ack_sync[0] := acknowledge;
  end;
  acknowledge_changed := false;
  rdata_changed := false;
  if request != request_before then
    request_changed := true;
  end;
end;
end;

ruleset asked : boolean; settle : boolean do
rule "clk_dec edge"
var
  reset : boolean;
  request_seen : boolean;
  acknowledge_before : boolean;
begin
  reset := step_reset(dec_reset, asked);
  if dec_edges < DEC_EDGES then
    dec_edges := dec_edges + 1;
  end;
  request_seen := request_sync[1];
  acknowledge_before := acknowledge;

  -- run the register file
  if reset then
    -- Without RESET_CLEARS_ACK the acknowledge still falls with the request
    -- during a reset but never rises, so an access done before the reset
    -- is not done again after it.
    if RESET_CLEARS_ACK | !request_seen then
      acknowledge := false;
    end;
    target := 0;
    if performed then
      cleared := true;
    end;
  elsif !acknowledge & request_seen then
    assert !held_changed "address and data are stable when sampled";
    assert !held.performed "one access per request phase";
    if held.current then
      assert master = MASTER_REQUEST | abandoned "no access after its acknowledge";
      performed := true;
      cleared := false;
    end;
    held.performed := true;
    if held.command.write then
      target := held.command.data;
    else
      if isundefined(held_rdata.value) then
        rdata_changed := true;
      elsif held_rdata.value != target then
        rdata_changed := true;
      end;
      held_rdata.value := target;
      held_rdata.current := held.current;
    end;
    acknowledge := true;
  elsif acknowledge & !request_seen then
    acknowledge := false;
  end;

  -- shift the request synchronizer
  request_sync[1] := request_sync[0];
  if !request_changed | settle then
    request_sync[0] := request;
  end;
  request_changed := false;
  held_changed := false;
  if acknowledge != acknowledge_before then
    acknowledge_changed := true;
  end;
end;
end;

rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

liveness "requests complete after the last reset" !quiet | master != MASTER_REQUEST;
