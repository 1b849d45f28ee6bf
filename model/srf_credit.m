-- Channel credit and stream-entry protocol

-- Scope: one memory channel (slot 4) and the partner on its pins, one bank
-- (the banks of a channel stream move in lockstep, one piece per word), load
-- and store streams in any order, and a core reset at any cycle. Left out:
-- the other six slots (their grants appear as a lost arbitration), the start
-- bank rotator (it only picks which bank takes a piece), the command checks
-- of srf_descriptors, and row wrap. The hub FIFO holds FIFO_DEPTH words
-- instead of 8 and the partner buffers PARTNER_BUFFER store words.

const
  ROWS: 3;
  PIECES: 4;
  SB_DEPTH: 2;
  WORDS: 12;
  FIFO_DEPTH: 2;
  PARTNER_BUFFER: 2;
  RESET_CYCLES: 4;
  RATE_GAP: 4;
  STALL_LIMIT: 12;

  -- Edges from descriptor load to desc_can_grant. At 0 the arbiter sees the
  -- request register of the previous stream in the cycle before the bank
  -- takes the start message, and grants a new load a row that no entry holds.
  ARM_DELAY: 1;

type
  Seq: 0..WORDS-1;
  WordCount: 0..WORDS;
  RowIndex: 0..ROWS-1;
  RowCount: 0..ROWS;
  PieceCount: 0..PIECES;
  EntryIndex: 0..SB_DEPTH-1;
  SpaceCount: 0..PIECES*SB_DEPTH;
  FifoCount: 0..FIFO_DEPTH;
  FifoIndex: 0..FIFO_DEPTH-1;
  BufferCount: 0..PARTNER_BUFFER;
  ResetCount: 0..RESET_CYCLES;
  RateCount: 0..RATE_GAP-1;
  StallCount: 0..STALL_LIMIT;

  Mode: enum { IDLE, LOAD, STORE };
  EntryState: enum { FREE, FILLING, FULL, AWAITING, READY };

  -- Word on a pin, lane or register, with checker fields seq and tag
  Word: record
    valid: boolean;
    seq: Seq;
    tag: boolean;
  end;

  Entry: record
    state: EntryState;
    row: RowIndex;
    count: PieceCount;
  end;

  Command: record
    valid: boolean;
    write: boolean;
    tag: boolean;
  end;

  Grant: record
    valid: boolean;
    row: RowIndex;
    write: boolean;
  end;

  Descriptor: record
    active: boolean;
    armed: boolean;
    write: boolean;
    rows_left: RowCount;
    next_row: RowIndex;
  end;

  State: record
    -- reset pin and the two register stages
    reset_left: ResetCount;
    reset_stage1: boolean;
    reset_stage2: boolean;
    cmd_ready: boolean;

    -- partner, load side
    load_credits: FifoCount;
    load_unsent: WordCount;
    load_next: Seq;
    load_tag: boolean;
    in_pins: Word;

    -- partner, store side
    credit_pin: boolean;
    advertised: BufferCount;
    buffered: BufferCount;
    store_active: boolean;
    store_expect: Seq;
    store_tag: boolean;

    -- hub, load side
    hub_mode: Mode;
    in_register: Word;
    fifo: array [FifoIndex] of Word;
    fifo_count: FifoCount;
    outstanding: FifoCount;
    to_credit: WordCount;
    space: SpaceCount;
    in_credit: boolean;
    hub_lane_in: Word;

    -- hub, store side
    credit_input: boolean;
    credits: BufferCount;
    avail: SpaceCount;
    out_left: WordCount;
    hub_pull: boolean;
    hub_lane_out: Word;
    out_register: Word;
    out_done: boolean;

    -- top lane registers
    top_lane_in: Word;
    top_pull: boolean;
    top_lane_out: Word;

    -- bank
    bank_mode: Mode;
    bank_lane_in: Word;
    bank_pull: boolean;
    bank_lane_out: Word;
    entries: array [EntryIndex] of Entry;
    fill: EntryIndex;
    head: EntryIndex;
    request: boolean;
    bank_expect: Seq;
    bank_tag: boolean;

    -- top command, descriptor and arbiter
    command: Command;
    descriptor: Descriptor;
    start: Command;
    grant: Grant;
    hub_grant: boolean;
    rate_wait: RateCount;

    -- checker state
    last_tag: boolean;
    stall: StallCount;
  end;

var
  s: State;

-- Clear a word register
procedure ClearWord(var w: Word);
begin
  w.valid := false;
  undefine w.seq;
  undefine w.tag;
end;

-- Set a word register
procedure SetWord(var w: Word; seq: Seq; tag: boolean);
begin
  w.valid := true;
  w.seq := seq;
  w.tag := tag;
end;

-- Free a slice entry
procedure ClearEntry(var e: Entry);
begin
  e.state := FREE;
  undefine e.row;
  e.count := 0;
end;

function Next(i: EntryIndex): EntryIndex;
begin
  return (i + 1) % SB_DEPTH;
end;

function Eligible(t: State): boolean;
begin
  return t.request
       & t.descriptor.active
       & t.descriptor.armed
       & t.descriptor.rows_left > 0
       & !t.grant.valid
       & t.rate_wait = 0;
end;

function PartnerInReset(t: State): boolean;
begin
  return t.reset_left > 0;
end;

function CanSend(t: State): boolean;
begin
  return !PartnerInReset(t) & t.load_credits > 0;
end;

function CanCredit(t: State): boolean;
begin
  return !PartnerInReset(t) & t.advertised + t.buffered < PARTNER_BUFFER;
end;

function CanDrain(t: State): boolean;
begin
  return !PartnerInReset(t) & t.buffered > 0;
end;

function CanCommand(t: State): boolean;
begin
  return !PartnerInReset(t)
       & t.cmd_ready
       & !t.reset_stage2
       & !t.descriptor.active
       & !t.command.valid
       & !t.start.valid;
end;

-- Reset the SRF logic (stage-2 reset asserted at this edge)
procedure ResetLogic(var n: State);
begin
  n.hub_mode := IDLE;
  ClearWord(n.in_register);
  for i: FifoIndex do
    ClearWord(n.fifo[i]);
  end;
  n.fifo_count := 0;
  n.outstanding := 0;
  undefine n.to_credit;
  undefine n.space;
  n.in_credit := false;
  ClearWord(n.hub_lane_in);
  n.credits := 0;
  undefine n.avail;
  undefine n.out_left;
  n.hub_pull := false;
  ClearWord(n.hub_lane_out);
  ClearWord(n.out_register);
  n.out_done := false;
  ClearWord(n.top_lane_in);
  n.top_pull := false;
  ClearWord(n.top_lane_out);
  n.bank_mode := IDLE;
  ClearWord(n.bank_lane_in);
  n.bank_pull := false;
  ClearWord(n.bank_lane_out);
  for i: EntryIndex do
    ClearEntry(n.entries[i]);
  end;
  n.fill := 0;
  n.head := 0;
  n.request := false;
  undefine n.bank_expect;
  undefine n.bank_tag;
  n.command.valid := false;
  undefine n.command.write;
  undefine n.command.tag;
  n.descriptor.active := false;
  n.descriptor.armed := false;
  undefine n.descriptor.write;
  undefine n.descriptor.rows_left;
  undefine n.descriptor.next_row;
  n.start.valid := false;
  undefine n.start.write;
  undefine n.start.tag;
  n.grant.valid := false;
  undefine n.grant.row;
  undefine n.grant.write;
  n.hub_grant := false;
  n.rate_wait := 0;
  n.cmd_ready := false;
end;

-- Reset the partner and its checker state
procedure ResetPartner(var n: State);
begin
  n.load_credits := 0;
  n.load_unsent := 0;
  undefine n.load_next;
  undefine n.load_tag;
  ClearWord(n.in_pins);
  n.credit_pin := false;
  n.advertised := 0;
  n.buffered := 0;
  n.store_active := false;
  undefine n.store_expect;
  undefine n.store_tag;
end;

startstate "core reset asserted"
begin
  undefine s;
  s.reset_left := RESET_CYCLES;
  s.reset_stage1 := true;
  s.reset_stage2 := true;
  s.credit_input := false;
  s.last_tag := false;
  s.stall := 0;
  ResetLogic(s);
  ResetPartner(s);
end;

-- Advance every register by one core clock edge
procedure Cycle(send: boolean; credit: boolean; drain: boolean; win: boolean; reset: boolean; issue: 0..2);
var
  o: State;
  logic_reset: boolean;
  partner_reset: boolean;
  credits: 0..FIFO_DEPTH+1;
  advertised: 0..PARTNER_BUFFER+1;
  buffered: 0..PARTNER_BUFFER+1;
  sent: boolean;
  pull: boolean;
  space: 0..PIECES*SB_DEPTH+PIECES;
  avail: 0..PIECES*SB_DEPTH+PIECES;
  free: -FIFO_DEPTH..FIFO_DEPTH;
  h: EntryIndex;
  f: EntryIndex;
  progress: boolean;
  cooperative: boolean;
  completes: boolean;
begin
  o := s;
  partner_reset := o.reset_left > 0;
  logic_reset := o.reset_stage2;
  progress := false;

  -- Shift the reset stages
  s.reset_stage2 := o.reset_stage1;
  s.reset_stage1 := partner_reset;
  if o.reset_left > 0 then
    s.reset_left := o.reset_left - 1;
  end;
  if reset then
    s.reset_left := RESET_CYCLES;
  end;

  -- Sample the store credit pin; this register has no reset on purpose
  s.credit_input := o.credit_pin;

  -- Partner
  if partner_reset then
    ResetPartner(s);
  else
    -- take a load credit
    credits := o.load_credits;
    if send then
      credits := credits - 1;
      s.load_unsent := o.load_unsent - 1;
      SetWord(s.in_pins, o.load_next, o.load_tag);
      if o.load_next < WORDS - 1 then
        s.load_next := o.load_next + 1;
      else
        undefine s.load_next;
      end;
      progress := true;
    else
      ClearWord(s.in_pins);
    end;
    if o.in_credit then
      if credits + 1 > s.load_unsent then
        error "load credit beyond the words of the stream";
      end;
      credits := credits + 1;
    end;
    s.load_credits := credits;

    -- take a store word
    advertised := o.advertised;
    buffered := o.buffered;
    if o.out_register.valid then
      if advertised = 0 then
        error "store word without a credit";
      end;
      if !o.store_active then
        error "store word with no store stream";
      end;
      if o.out_register.tag != o.store_tag | o.out_register.seq != o.store_expect then
        error "store word out of order, lost or duplicated";
      end;
      advertised := advertised - 1;
      buffered := buffered + 1;
      if o.store_expect < WORDS - 1 then
        s.store_expect := o.store_expect + 1;
      else
        s.store_active := false;
        undefine s.store_expect;
        undefine s.store_tag;
      end;
      progress := true;
    end;
    if drain then
      buffered := buffered - 1;
    end;
    if credit then
      advertised := advertised + 1;
    end;
    s.advertised := advertised;
    s.buffered := buffered;
    s.credit_pin := credit;
  end;

  if logic_reset then
    ResetLogic(s);
  else
    -- Latch the load word at the hub pins
    if o.in_pins.valid then
      if o.outstanding = 0 then
        error "load word at the pins without a credit";
      end;
      s.in_register := o.in_pins;
    else
      ClearWord(s.in_register);
    end;

    -- send one word toward the bank, from the FIFO or bypassing it
    sent := false;
    ClearWord(s.hub_lane_in);
    s.fifo := o.fifo;
    s.fifo_count := o.fifo_count;
    if o.hub_mode = LOAD & o.space > 0 then
      if o.fifo_count > 0 then
        s.hub_lane_in := o.fifo[0];
        for i: FifoIndex do
          if i < FIFO_DEPTH - 1 then
            s.fifo[i] := o.fifo[i + 1];
          else
            ClearWord(s.fifo[i]);
          end;
        end;
        s.fifo_count := o.fifo_count - 1;
        sent := true;
      elsif o.in_register.valid then
        s.hub_lane_in := o.in_register;
        sent := true;
      end;
    end;

    if o.in_register.valid & !(sent & o.fifo_count = 0) then
      if s.fifo_count = FIFO_DEPTH then
        error "hub FIFO overflow";
      end;
      s.fifo[s.fifo_count] := o.in_register;
      s.fifo_count := s.fifo_count + 1;
    end;
    if o.hub_mode = LOAD then
      space := o.space;
      if sent then
        space := space - 1;
      end;
      if o.hub_grant then
        space := space + PIECES;
      end;
      if space > PIECES * SB_DEPTH then
        error "hub slice space above the slice size";
      end;
      s.space := space;
    end;

    -- return a load credit
    s.outstanding := o.outstanding;
    if o.in_pins.valid then
      s.outstanding := s.outstanding - 1;
    end;
    s.in_credit := false;
    if o.hub_mode = LOAD then
      free := FIFO_DEPTH - (o.fifo_count + o.outstanding);
      if o.in_register.valid then
        free := free - 1;
      end;
      if free > 0 & o.to_credit > 0 then
        s.in_credit := true;
        s.outstanding := s.outstanding + 1;
        s.to_credit := o.to_credit - 1;
        progress := true;
      end;
    end;

    -- Count store credits and pull
    pull := o.hub_mode = STORE & o.credits > 0 & o.avail > 0;
    credits := o.credits;
    if o.credit_input then
      credits := credits + 1;
    end;
    if pull then
      credits := credits - 1;
    end;
    if credits > PARTNER_BUFFER then
      error "hub holds more store credits than the partner buffer";
    end;
    s.credits := credits;
    s.hub_pull := pull;
    if o.hub_mode = STORE then
      avail := o.avail;
      if pull then
        avail := avail - 1;
        progress := true;
      end;
      if o.hub_grant then
        avail := avail + PIECES;
      end;
      s.avail := avail;
    end;

    -- drive the output register and count the stream out
    s.hub_lane_out := o.top_lane_out;
    s.out_register := o.hub_lane_out;
    s.out_done := false;
    if o.out_register.valid then
      if o.hub_mode != STORE | o.out_left = 0 then
        error "store word driven with no store stream";
      end;
      s.out_left := o.out_left - 1;
      s.out_done := o.out_left = 1;
    end;

    -- take the start message
    if o.start.valid then
      if o.start.write then
        s.hub_mode := LOAD;
        s.to_credit := WORDS;
        s.space := PIECES * SB_DEPTH;
        undefine s.avail;
        undefine s.out_left;
      else
        s.hub_mode := STORE;
        undefine s.to_credit;
        undefine s.space;
        s.avail := 0;
        s.out_left := WORDS;
      end;
    end;

    -- Top lane registers
    s.top_lane_in := o.hub_lane_in;
    s.top_pull := o.hub_pull;
    s.top_lane_out := o.bank_lane_out;

    -- Bank lane registers
    s.bank_lane_in := o.top_lane_in;
    s.bank_pull := o.top_pull;
    ClearWord(s.bank_lane_out);

    -- Load the data that a read grant fetched last cycle
    for i: EntryIndex do
      if o.entries[i].state = AWAITING then
        s.entries[i].state := READY;
        s.entries[i].count := PIECES;
      end;
    end;

    -- write an inbound piece into the fill entry
    f := o.fill;
    if o.bank_lane_in.valid then
      if o.bank_mode != LOAD then
        error "load piece at a bank with no load stream";
      end;
      if o.entries[f].state != FREE & o.entries[f].state != FILLING then
        error "load piece overwrites a full entry";
      end;
      if o.bank_lane_in.seq != o.bank_expect | o.bank_lane_in.tag != o.bank_tag then
        error "load piece out of order, lost or duplicated";
      end;
      if o.entries[f].state = FREE then
        s.entries[f].row := o.bank_lane_in.seq / PIECES;
      end;
      s.entries[f].count := o.entries[f].count + 1;
      if o.entries[f].count + 1 = PIECES then
        s.entries[f].state := FULL;
        s.fill := Next(f);
      else
        s.entries[f].state := FILLING;
      end;
      if o.bank_expect < WORDS - 1 then
        s.bank_expect := o.bank_expect + 1;
      else
        undefine s.bank_expect;
      end;
      progress := true;
    end;

    -- apply the grant at the SRAM pins
    h := o.head;
    if o.grant.valid then
      if o.grant.write then
        if o.bank_mode != LOAD | o.entries[h].state != FULL then
          error "write grant of an entry that is not full";
        end;
        if o.entries[h].row != o.grant.row then
          error "load row written to the wrong SRAM row";
        end;
        ClearEntry(s.entries[h]);
        s.head := Next(h);
        progress := true;
      else
        if o.bank_mode != STORE | o.entries[f].state != FREE then
          error "read grant into an entry in use";
        end;
        s.entries[f].state := AWAITING;
        s.entries[f].row := o.grant.row;
        s.fill := Next(f);
      end;
    end;

    -- answer a pull from the head entry
    if o.bank_pull then
      if o.bank_mode != STORE | o.entries[h].state != READY then
        error "pull from an empty entry";
      end;
      SetWord(s.bank_lane_out, o.entries[h].row * PIECES + PIECES - o.entries[h].count, o.bank_tag);
      if o.entries[h].count = 1 then
        ClearEntry(s.entries[h]);
        s.head := Next(h);
      else
        s.entries[h].count := o.entries[h].count - 1;
      end;
    end;

    -- take the start message
    if o.start.valid then
      s.bank_mode := o.start.write ? LOAD : STORE;
      for i: EntryIndex do
        ClearEntry(s.entries[i]);
      end;
      s.fill := 0;
      s.head := 0;
      s.bank_tag := o.start.tag;
      if o.start.write then
        s.bank_expect := 0;
      else
        undefine s.bank_expect;
      end;
    end;

    -- register the request from the next entry state
    s.request := false;
    for i: EntryIndex do
      if s.bank_mode = LOAD & s.entries[i].state = FULL then
        s.request := true;
      end;
      if s.bank_mode = STORE & s.entries[i].state = FREE then
        s.request := true;
      end;
    end;

    -- Grant and retire in one cycle
    s.grant.valid := win;
    s.hub_grant := win;
    if win then
      s.grant.row := o.descriptor.next_row;
      s.grant.write := o.descriptor.write;
      s.descriptor.rows_left := o.descriptor.rows_left - 1;
      if o.descriptor.rows_left > 1 then
        s.descriptor.next_row := o.descriptor.next_row + 1;
      else
        undefine s.descriptor.next_row;
      end;
    else
      undefine s.grant.row;
      undefine s.grant.write;
    end;
    if o.rate_wait > 0 then
      s.rate_wait := o.rate_wait - 1;
    end;
    if win & !o.descriptor.write then
      s.rate_wait := RATE_GAP - 1;
    end;

    -- End the stream
    completes := false;
    if o.descriptor.active then
      if o.descriptor.write then
        completes := o.descriptor.rows_left = 0 & !o.grant.valid;
      else
        completes := o.out_done;
      end;
    end;
    if completes then
      s.descriptor.active := false;
      s.descriptor.armed := false;
      undefine s.descriptor.write;
      undefine s.descriptor.rows_left;
      undefine s.descriptor.next_row;
      progress := true;
    end;

    -- load the descriptor and send the start message
    if o.descriptor.active & !o.descriptor.armed then
      s.descriptor.armed := true;
    end;
    s.start := o.command;
    if o.command.valid then
      s.descriptor.active := true;
      s.descriptor.armed := ARM_DELAY = 0;
      s.descriptor.write := o.command.write;
      s.descriptor.rows_left := ROWS;
      s.descriptor.next_row := 0;
    end;

    -- take a command from the stream controller
    s.command.valid := issue != 0;
    if issue != 0 then
      s.command.write := issue = 1;
      s.command.tag := !o.last_tag;
      s.last_tag := !o.last_tag;
      if issue = 1 then
        if o.load_credits != 0 | o.load_unsent != 0 then
          error "load partner still holds words or credits";
        end;
        s.load_unsent := WORDS;
        s.load_next := 0;
        s.load_tag := !o.last_tag;
      else
        s.store_active := true;
        s.store_expect := 0;
        s.store_tag := !o.last_tag;
      end;
    else
      undefine s.command.write;
      undefine s.command.tag;
    end;

    s.cmd_ready := true;
  end;

  -- Check progress while a stream runs and every party cooperates
  cooperative := !partner_reset
               & !logic_reset
               & !reset
               & send = CanSend(o)
               & credit = CanCredit(o)
               & drain = CanDrain(o)
               & win = Eligible(o);
  if logic_reset | !s.descriptor.active | progress then
    s.stall := 0;
  elsif cooperative then
    if o.stall + 1 = STALL_LIMIT then
      error "stream makes no progress with a cooperating partner";
    end;
    s.stall := o.stall + 1;
  end;
end;

ruleset send: boolean; credit: boolean; drain: boolean; win: boolean;
        reset: boolean; issue: 0..2 do
rule "core clock edge"
  (send -> CanSend(s))
  & (credit -> CanCredit(s))
  & (drain -> CanDrain(s))
  & (win -> Eligible(s))
  & (reset -> s.reset_left = 0)
  & (issue != 0 -> CanCommand(s))
==>
begin
  Cycle(send, credit, drain, win, reset, issue);
end;
end;

cover "core reset in the middle of a load stream"
  s.reset_left = RESET_CYCLES & s.descriptor.active & s.descriptor.write;

cover "core reset in the middle of a store stream"
  s.reset_left = RESET_CYCLES & s.descriptor.active & !s.descriptor.write;

cover "store credit sampled in the first cycle after release"
  s.credit_input & !s.reset_stage2 & !s.cmd_ready & s.reset_left = 0;

cover "hub FIFO full"
  s.fifo_count = FIFO_DEPTH;

cover "both load entries full"
  s.bank_mode = LOAD & s.entries[0].state = FULL & s.entries[1].state = FULL;

cover "load stream ends"
  s.descriptor.active & s.descriptor.write & s.descriptor.rows_left = 0 & !s.grant.valid;

cover "store stream ends"
  s.out_done;

-- Count store credits that the SRF holds or has spent on words in flight
function StoreCreditsInSrf(t: State): 0..2*PARTNER_BUFFER+8;
var
  count: 0..2*PARTNER_BUFFER+8;
begin
  count := t.credits;
  if t.credit_input then count := count + 1; end;
  if t.hub_pull then count := count + 1; end;
  if t.top_pull then count := count + 1; end;
  if t.bank_pull then count := count + 1; end;
  if t.bank_lane_out.valid then count := count + 1; end;
  if t.top_lane_out.valid then count := count + 1; end;
  if t.hub_lane_out.valid then count := count + 1; end;
  if t.out_register.valid then count := count + 1; end;
  return count;
end;

invariant "no store credit lost or made up"
  s.reset_left = 0 & !s.reset_stage1 & !s.reset_stage2 & s.cmd_ready
  -> StoreCreditsInSrf(s) + (s.credit_pin ? 1 : 0) = s.advertised;
