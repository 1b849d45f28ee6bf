-- Status, grant and refill pipeline

-- Scope: two banks, cluster read slot 0 and channel slot 4 (load or store),
-- with the entry state registers, request registers, grant register, in-flight
-- mask, store rate limit and descriptor row counters, cycle by cycle. Left
-- out: core reset (see the credit model), cluster write streams, the other
-- five slots and round robin among cluster slots, the hub's own credit loop
-- (a hub word or store credit is a free choice each cycle) and the data of
-- each piece. A cluster entry holds CLUSTER_WORDS words instead of 8.

const
  BANKS: 2;
  ROWS: 3;
  SB_DEPTH: 2;
  PIECES: 4;
  CLUSTER_WORDS: 2;
  RATE_GAP: 4;
  REFILL_LIMIT: 6;
  STALL_LIMIT: 12;

  -- Edges from descriptor load to desc_can_grant, as in the credit model
  ARM_DELAY: 1;

type
  Bank: 0..BANKS-1;
  Slot: enum { CLUSTER, CHANNEL };
  RowIndex: 0..ROWS-1;
  RowCount: 0..ROWS;
  EntryIndex: 0..SB_DEPTH-1;
  WordCount: 0..PIECES;
  ClusterTotal: 0..CLUSTER_WORDS*ROWS;
  PieceTotal: 0..PIECES*ROWS;
  SpaceCount: 0..PIECES*SB_DEPTH;
  RateCount: 0..RATE_GAP-1;
  Latency: 0..REFILL_LIMIT+2;
  StallCount: 0..STALL_LIMIT;
  TailCount: 0..3;

  Mode: enum { IDLE, READ, LOAD, STORE };
  EntryState: enum { FREE, FILLING, FULL, AWAITING, READY };

  Entry: record
    state: EntryState;
    row: RowIndex;
    count: WordCount;
  end;

  Slice: record
    mode: Mode;
    entries: array [EntryIndex] of Entry;
    fill: EntryIndex;
    head: EntryIndex;
    rows_applied: RowCount;
  end;

  Port: record
    valid: boolean;
    row: RowIndex;
    word: 0..CLUSTER_WORDS-1;
  end;

  BankState: record
    slices: array [Slot] of Slice;
    request: array [Slot] of boolean;
    port: Port;
    taken: ClusterTotal;
    pieces_in: PieceTotal;
    lane_piece: boolean;
    lane_pull: boolean;
    -- refill latency checker
    waiting: boolean;
    latency: Latency;
    contended: boolean;
    lockstep_wait: boolean;
  end;

  Descriptor: record
    active: boolean;
    armed: boolean;
    write: boolean;
    rows_left: RowCount;
    next_row: RowIndex;
    done_seen: array [Bank] of boolean;
  end;

  Command: record
    valid: boolean;
    slot: Slot;
    write: boolean;
  end;

  Grant: record
    valid: boolean;
    slot: Slot;
    row: RowIndex;
    write: boolean;
  end;

  State: record
    banks: array [Bank] of BankState;
    descriptors: array [Slot] of Descriptor;
    command: Command;
    start: Command;
    grant: Grant;
    hub_grant: boolean;
    rate_wait: RateCount;
    rd_done: array [Bank] of boolean;

    -- hub, channel slot 4
    hub_mode: Mode;
    space: SpaceCount;
    avail: SpaceCount;
    to_send: PieceTotal;
    hub_piece: boolean;
    top_piece: boolean;
    hub_pull: boolean;
    top_pull: boolean;
    answers: PieceTotal;
    tail: TailCount;
    out_done: boolean;

    stall: StallCount;
  end;

var
  s: State;

function Next(i: EntryIndex): EntryIndex;
begin
  return (i + 1) % SB_DEPTH;
end;

procedure ClearEntry(var e: Entry);
begin
  e.state := FREE;
  undefine e.row;
  e.count := 0;
end;

procedure ClearSlice(var c: Slice; mode: Mode);
begin
  c.mode := mode;
  for i: EntryIndex do
    ClearEntry(c.entries[i]);
  end;
  c.fill := 0;
  c.head := 0;
  c.rows_applied := 0;
end;

procedure ClearPort(var p: Port);
begin
  p.valid := false;
  undefine p.row;
  undefine p.word;
end;

procedure ClearDescriptor(var d: Descriptor);
begin
  d.active := false;
  d.armed := false;
  undefine d.write;
  undefine d.rows_left;
  undefine d.next_row;
  for b: Bank do
    d.done_seen[b] := false;
  end;
end;

-- Arbiter eligibility of one slot
function Eligible(t: State; slot: Slot): boolean;
var
  all_banks: boolean;
begin
  all_banks := true;
  for b: Bank do
    if !t.banks[b].request[slot] then
      all_banks := false;
    end;
  end;
  return all_banks
       & t.descriptors[slot].active
       & t.descriptors[slot].armed
       & t.descriptors[slot].rows_left > 0
       & !(t.grant.valid & t.grant.slot = slot)
       & !(slot = CHANNEL & !t.descriptors[slot].write & t.rate_wait > 0);
end;

function HubCanMove(t: State): boolean;
begin
  return (t.hub_mode = LOAD & t.to_send > 0 & t.space > 0)
       | (t.hub_mode = STORE & t.avail > 0);
end;

function CanCommand(t: State; issue: 0..3): boolean;
var
  slot: Slot;
begin
  if issue = 0 then
    return true;
  end;
  slot := issue = 1 ? CLUSTER : CHANNEL;
  return !t.descriptors[slot].active
       & !(t.command.valid & t.command.slot = slot)
       & !(t.start.valid & t.start.slot = slot);
end;

startstate "after core reset"
begin
  undefine s;
  for b: Bank do
    for slot: Slot do
      ClearSlice(s.banks[b].slices[slot], IDLE);
      s.banks[b].request[slot] := false;
    end;
    ClearPort(s.banks[b].port);
    s.banks[b].taken := 0;
    s.banks[b].pieces_in := 0;
    s.banks[b].lane_piece := false;
    s.banks[b].lane_pull := false;
    s.banks[b].waiting := false;
    s.banks[b].latency := 0;
    s.banks[b].contended := false;
    s.banks[b].lockstep_wait := false;
    s.rd_done[b] := false;
  end;
  for slot: Slot do
    ClearDescriptor(s.descriptors[slot]);
  end;
  s.command.valid := false;
  s.start.valid := false;
  s.grant.valid := false;
  s.hub_grant := false;
  s.rate_wait := 0;
  s.hub_mode := IDLE;
  s.hub_piece := false;
  s.top_piece := false;
  s.hub_pull := false;
  s.top_pull := false;
  s.tail := 0;
  s.out_done := false;
  s.stall := 0;
end;

-- Advance every register by one core clock edge
procedure Cycle(ready0: boolean; ready1: boolean; source: boolean; issue: 0..3);
var
  o: State;
  ready: array [Bank] of boolean;
  winner: Slot;
  win: boolean;
  progress: boolean;
  cooperative: boolean;
  completes: boolean;
  h: EntryIndex;
  f: EntryIndex;
  take: boolean;
  loaded: boolean;
  cluster_eligible: boolean;
  channel_eligible: boolean;
  all_requests: boolean;
begin
  o := s;
  ready[0] := ready0;
  ready[1] := ready1;
  progress := false;

  -- Grant the channel slot ahead of the cluster slot
  channel_eligible := Eligible(o, CHANNEL);
  cluster_eligible := Eligible(o, CLUSTER);
  win := channel_eligible | cluster_eligible;
  winner := channel_eligible ? CHANNEL : CLUSTER;
  s.grant.valid := win;
  s.hub_grant := win & winner = CHANNEL;
  if win then
    s.grant.slot := winner;
    s.grant.row := o.descriptors[winner].next_row;
    s.grant.write := o.descriptors[winner].write;
    s.descriptors[winner].rows_left := o.descriptors[winner].rows_left - 1;
    if o.descriptors[winner].rows_left > 1 then
      s.descriptors[winner].next_row := o.descriptors[winner].next_row + 1;
    else
      undefine s.descriptors[winner].next_row;
    end;
    progress := true;
  else
    undefine s.grant.slot;
    undefine s.grant.row;
    undefine s.grant.write;
  end;
  if o.rate_wait > 0 then
    s.rate_wait := o.rate_wait - 1;
  end;
  if win & winner = CHANNEL & !o.descriptors[CHANNEL].write then
    s.rate_wait := RATE_GAP - 1;
  end;

  -- Send a load piece or a store pull from the hub
  s.hub_piece := false;
  s.hub_pull := false;
  if o.hub_mode = LOAD then
    if source then
      s.hub_piece := true;
      s.to_send := o.to_send - 1;
      progress := true;
    end;
    s.space := o.space - (source ? 1 : 0) + (o.hub_grant ? PIECES : 0);
  end;
  if o.hub_mode = STORE then
    if source then
      s.hub_pull := true;
      progress := true;
    end;
    s.avail := o.avail - (source ? 1 : 0) + (o.hub_grant ? PIECES : 0);
  end;

  -- Count down to out_done
  s.out_done := false;
  if o.tail > 0 then
    s.tail := o.tail - 1;
    s.out_done := o.tail = 1;
  end;

  -- Top lane registers
  s.top_piece := o.hub_piece;
  s.top_pull := o.hub_pull;

  -- Banks
  for b: Bank do
    -- bank lane registers
    s.banks[b].lane_piece := o.top_piece;
    s.banks[b].lane_pull := o.top_pull;
    s.rd_done[b] := false;

    -- load the read data of last cycle's grant
    loaded := false;
    for i: EntryIndex do
      if o.banks[b].slices[CLUSTER].entries[i].state = AWAITING then
        s.banks[b].slices[CLUSTER].entries[i].state := READY;
        s.banks[b].slices[CLUSTER].entries[i].count := CLUSTER_WORDS;
      end;
      if o.banks[b].slices[CHANNEL].entries[i].state = AWAITING then
        s.banks[b].slices[CHANNEL].entries[i].state := READY;
        s.banks[b].slices[CHANNEL].entries[i].count := PIECES;
      end;
    end;

    -- cluster takes a word from the port register
    take := ready[b] & o.banks[b].port.valid;
    h := o.banks[b].slices[CLUSTER].head;
    if take then
      if o.banks[b].slices[CLUSTER].entries[h].state != READY then
        error "cluster word from an entry that holds no data";
      end;
      if o.banks[b].port.row != o.banks[b].taken / CLUSTER_WORDS
         | o.banks[b].port.word != o.banks[b].taken % CLUSTER_WORDS then
        error "cluster word out of order, lost or duplicated";
      end;
      s.banks[b].taken := o.banks[b].taken + 1;
      if o.banks[b].slices[CLUSTER].entries[h].count = 1 then
        ClearEntry(s.banks[b].slices[CLUSTER].entries[h]);
        s.banks[b].slices[CLUSTER].head := Next(h);
        if o.banks[b].taken + 1 = CLUSTER_WORDS * ROWS then
          s.rd_done[b] := true;
          s.banks[b].slices[CLUSTER].mode := IDLE;
        else
          s.banks[b].waiting := true;
          s.banks[b].latency := 1;
          s.banks[b].contended := false;
          s.banks[b].lockstep_wait := false;
        end;
      else
        s.banks[b].slices[CLUSTER].entries[h].count := o.banks[b].slices[CLUSTER].entries[h].count - 1;
      end;
      progress := true;
    end;

    -- load the port register from the head entry, or straight from the SRAM
    if take | !o.banks[b].port.valid then
      h := s.banks[b].slices[CLUSTER].head;
      if s.banks[b].slices[CLUSTER].mode = READ
         & s.banks[b].slices[CLUSTER].entries[h].state = READY then
        s.banks[b].port.valid := true;
        s.banks[b].port.row := s.banks[b].slices[CLUSTER].entries[h].row;
        s.banks[b].port.word := CLUSTER_WORDS - s.banks[b].slices[CLUSTER].entries[h].count;
        loaded := true;
      else
        ClearPort(s.banks[b].port);
      end;
    end;
    if take & loaded then
      s.banks[b].waiting := false;
    end;

    -- time the refill of a waiting port
    if o.banks[b].waiting then
      if loaded then
        s.banks[b].waiting := false;
        if !o.banks[b].lockstep_wait
           & o.banks[b].latency + 1 > REFILL_LIMIT then
          error "cluster refill latency above the limit";
        end;
        s.banks[b].latency := o.banks[b].latency + 1;
      else
        if o.banks[b].latency <= REFILL_LIMIT then
          s.banks[b].latency := o.banks[b].latency + 1;
        end;
        if o.banks[b].request[CLUSTER] then
          if cluster_eligible & channel_eligible then
            s.banks[b].contended := true;
          elsif !cluster_eligible then
            all_requests := true;
            for other: Bank do
              if !o.banks[other].request[CLUSTER] then
                all_requests := false;
              end;
            end;
            if !all_requests then
              s.banks[b].lockstep_wait := true;
            end;
          end;
        end;
      end;
    end;

    -- write a load piece into the fill entry
    f := o.banks[b].slices[CHANNEL].fill;
    if o.banks[b].lane_piece then
      if o.banks[b].slices[CHANNEL].mode != LOAD then
        error "load piece at a bank with no load stream";
      end;
      if o.banks[b].slices[CHANNEL].entries[f].state != FREE
         & o.banks[b].slices[CHANNEL].entries[f].state != FILLING then
        error "load piece overwrites a full entry";
      end;
      if o.banks[b].slices[CHANNEL].entries[f].state = FREE then
        s.banks[b].slices[CHANNEL].entries[f].row := o.banks[b].pieces_in / PIECES;
      end;
      s.banks[b].pieces_in := o.banks[b].pieces_in + 1;
      s.banks[b].slices[CHANNEL].entries[f].count := o.banks[b].slices[CHANNEL].entries[f].count + 1;
      if o.banks[b].slices[CHANNEL].entries[f].count + 1 = PIECES then
        s.banks[b].slices[CHANNEL].entries[f].state := FULL;
        s.banks[b].slices[CHANNEL].fill := Next(f);
      else
        s.banks[b].slices[CHANNEL].entries[f].state := FILLING;
      end;
    end;

    -- answer a store pull from the head entry
    h := o.banks[b].slices[CHANNEL].head;
    if o.banks[b].lane_pull then
      if o.banks[b].slices[CHANNEL].mode != STORE
         | o.banks[b].slices[CHANNEL].entries[h].state != READY then
        error "pull from an empty entry";
      end;
      if o.banks[b].slices[CHANNEL].entries[h].count = 1 then
        ClearEntry(s.banks[b].slices[CHANNEL].entries[h]);
        s.banks[b].slices[CHANNEL].head := Next(h);
      else
        s.banks[b].slices[CHANNEL].entries[h].count := o.banks[b].slices[CHANNEL].entries[h].count - 1;
      end;
    end;

    -- apply the grant at the SRAM pins
    if o.grant.valid then
      if o.banks[b].slices[o.grant.slot].rows_applied != o.grant.row then
        error "rows of a stream granted out of order or twice";
      end;
      s.banks[b].slices[o.grant.slot].rows_applied := o.grant.row + 1;
      if o.grant.write then
        h := o.banks[b].slices[CHANNEL].head;
        if o.banks[b].slices[CHANNEL].mode != LOAD
           | o.banks[b].slices[CHANNEL].entries[h].state != FULL then
          error "write grant of an entry that is not full";
        end;
        if o.banks[b].slices[CHANNEL].entries[h].row != o.grant.row then
          error "load row written to the wrong SRAM row";
        end;
        ClearEntry(s.banks[b].slices[CHANNEL].entries[h]);
        s.banks[b].slices[CHANNEL].head := Next(h);
      else
        f := o.banks[b].slices[o.grant.slot].fill;
        if o.banks[b].slices[o.grant.slot].mode != (o.grant.slot = CLUSTER ? READ : STORE)
           | o.banks[b].slices[o.grant.slot].entries[f].state != FREE then
          error "read grant into an entry in use";
        end;
        s.banks[b].slices[o.grant.slot].entries[f].state := AWAITING;
        s.banks[b].slices[o.grant.slot].entries[f].row := o.grant.row;
        s.banks[b].slices[o.grant.slot].fill := Next(f);
      end;
    end;

    -- take the start message
    if o.start.valid then
      if o.start.slot = CLUSTER then
        ClearSlice(s.banks[b].slices[CLUSTER], READ);
        s.banks[b].taken := 0;
      else
        ClearSlice(s.banks[b].slices[CHANNEL], o.start.write ? LOAD : STORE);
        s.banks[b].pieces_in := 0;
      end;
    end;

    -- register the requests from the next entry state
    for slot: Slot do
      s.banks[b].request[slot] := false;
      for i: EntryIndex do
        if s.banks[b].slices[slot].mode = LOAD
           & s.banks[b].slices[slot].entries[i].state = FULL then
          s.banks[b].request[slot] := true;
        end;
        if (s.banks[b].slices[slot].mode = READ | s.banks[b].slices[slot].mode = STORE)
           & s.banks[b].slices[slot].entries[i].state = FREE then
          s.banks[b].request[slot] := true;
        end;
      end;
    end;
  end;

  -- Count store answers out to the pins
  if o.banks[0].lane_pull then
    if o.answers + 1 = PIECES * ROWS then
      s.tail := 3;
    end;
    s.answers := o.answers + 1;
  end;

  -- End streams
  for slot: Slot do
    completes := false;
    if o.descriptors[slot].active then
      if slot = CLUSTER then
        completes := o.descriptors[slot].rows_left = 0;
        for b: Bank do
          if o.rd_done[b] then
            s.descriptors[slot].done_seen[b] := true;
          elsif !o.descriptors[slot].done_seen[b] then
            completes := false;
          end;
        end;
      elsif o.descriptors[slot].write then
        completes := o.descriptors[slot].rows_left = 0
                   & !(o.grant.valid & o.grant.slot = slot);
      else
        completes := o.out_done;
      end;
    end;
    if completes then
      for b: Bank do
        if o.banks[b].slices[slot].rows_applied != ROWS then
          error "stream ended before every row was granted";
        end;
      end;
      ClearDescriptor(s.descriptors[slot]);
      progress := true;
    elsif o.descriptors[slot].active & !o.descriptors[slot].armed then
      s.descriptors[slot].armed := true;
    end;
  end;

  -- Take the start message in the hub
  if o.start.valid & o.start.slot = CHANNEL then
    s.hub_mode := o.start.write ? LOAD : STORE;
    if o.start.write then
      s.space := PIECES * SB_DEPTH;
      s.to_send := PIECES * ROWS;
      undefine s.avail;
      undefine s.answers;
    else
      undefine s.space;
      undefine s.to_send;
      s.avail := 0;
      s.answers := 0;
    end;
  end;

  -- load the descriptor and send the start message
  s.start := o.command;
  if o.command.valid then
    ClearDescriptor(s.descriptors[o.command.slot]);
    s.descriptors[o.command.slot].active := true;
    s.descriptors[o.command.slot].armed := ARM_DELAY = 0;
    s.descriptors[o.command.slot].write := o.command.write;
    s.descriptors[o.command.slot].rows_left := ROWS;
    s.descriptors[o.command.slot].next_row := 0;
  end;

  -- take a command
  s.command.valid := issue != 0;
  if issue != 0 then
    s.command.slot := issue = 1 ? CLUSTER : CHANNEL;
    s.command.write := issue = 2;
  else
    undefine s.command.slot;
    undefine s.command.write;
  end;

  -- Check progress while a stream runs and the clusters and hub cooperate
  cooperative := source = HubCanMove(o);
  for b: Bank do
    if ready[b] != o.banks[b].port.valid then
      cooperative := false;
    end;
  end;
  if progress | !(s.descriptors[CLUSTER].active | s.descriptors[CHANNEL].active) then
    s.stall := 0;
  elsif cooperative then
    if o.stall + 1 = STALL_LIMIT then
      error "stream makes no progress while clusters and hub cooperate";
    end;
    s.stall := o.stall + 1;
  end;
end;

ruleset ready0: boolean; ready1: boolean; source: boolean; issue: 0..3 do
rule "core clock edge"
  (ready0 -> s.banks[0].port.valid)
  & (ready1 -> s.banks[1].port.valid)
  & (source -> HubCanMove(s))
  & CanCommand(s, issue)
==>
begin
  Cycle(ready0, ready1, source, issue);
end;
end;

cover "refill in four cycles without contention"
  exists b: Bank do
    !s.banks[b].waiting & s.banks[b].latency = 4 & !s.banks[b].contended & !s.banks[b].lockstep_wait
  end;

cover "refill in five cycles behind a channel grant"
  exists b: Bank do
    !s.banks[b].waiting & s.banks[b].latency = 5 & s.banks[b].contended
  end;

cover "refill held by the other bank"
  exists b: Bank do
    s.banks[b].waiting & s.banks[b].lockstep_wait
  end;

cover "cluster and channel requests collide"
  Eligible(s, CLUSTER) & Eligible(s, CHANNEL);

cover "store grant held by the rate limit"
  s.rate_wait > 0 & s.descriptors[CHANNEL].active & !s.descriptors[CHANNEL].write
  & forall b: Bank do s.banks[b].request[CHANNEL] end;

cover "cluster read stream ends"
  s.descriptors[CLUSTER].active & s.descriptors[CLUSTER].rows_left = 0
  & forall b: Bank do s.descriptors[CLUSTER].done_seen[b] | s.rd_done[b] end;

cover "load stream ends"
  s.descriptors[CHANNEL].active & s.descriptors[CHANNEL].write
  & s.descriptors[CHANNEL].rows_left = 0 & !s.grant.valid;

cover "store stream ends"
  s.out_done;
