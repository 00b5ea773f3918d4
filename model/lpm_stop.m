-- ============================================================================
-- lpm_stop.m
-- Channel stop, drain, reset and restart protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Channel 0 is stopped, reset and restarted by the ring and has the full
-- thread engine. Channel 1 always runs and serves an entry in one step.
const
  LOOKUPS      : 1;
  WRITES       : 2;
  THREADS      : 1;
  PIPE_DEPTH   : 1;
  FIFO_DEPTH   : 1;
  SKID_DEPTH   : 2;
  READ_DEPTH   : 1;
  RING_EVENTS  : 3;

  CHANNELS     : 2;
  STOP_CHANNEL : 0;
  RUN_CHANNEL  : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  channel_t    : 0..CHANNELS-1;
  lookup_t     : 0..LOOKUPS-1;
  write_t      : 0..WRITES-1;
  thread_t     : 0..THREADS-1;
  epoch_t      : 0..1;
  count_t      : 0..LOOKUPS;
  version_t    : 0..WRITES;
  pipe_index_t : 0..PIPE_DEPTH-1;
  fifo_index_t : 0..FIFO_DEPTH-1;
  skid_index_t : 0..SKID_DEPTH-1;
  read_index_t : 0..READ_DEPTH-1;

  kind_t : enum { LOOKUP, WRITE };

  entry_t : record
    kind   : kind_t;
    lookup : lookup_t;
    write  : write_t;
  end;

  command_t : record
    is_write : boolean;
    thread   : thread_t;
    write    : write_t;
  end;

  read_t : record
    thread : thread_t;
    stale  : boolean;
  end;

  thread_state_t : enum { FREE, READY, WAITING, FINISHED };

  thread_rec_t : record
    state  : thread_state_t;
    lookup : lookup_t;
  end;

  sequence_t : enum { RUNNING, DRAINING, STOPPED, RESET_HOLD, RESET_WAIT,
                      RESTARTING, REPLAYING };

  phase_t : enum { COLLECTING, WAIT_FLIP, WAIT_DRAIN, DRAINED };

  slot_t : record
    valid : boolean;
    sent  : array [channel_t] of boolean;
    done  : array [channel_t] of boolean;
    phase : phase_t;
    mark  : epoch_t;
  end;

  control_t : record
    stop_bit       : boolean;
    reset_bit      : boolean;
    out_of_service : boolean;
    sequence       : sequence_t;
    stop_req       : boolean;
    ack_seen       : boolean;
    reset_pin      : boolean;
    lost           : count_t;
  end;

  channel_rec_t : record
    reset_engine  : boolean;
    reset_ungated : boolean;
    gate          : boolean;
    request_sync  : boolean;
    stop_ack      : boolean;
    level_sync    : boolean;
    dsp           : array [fifo_index_t] of entry_t;
    dsp_count     : 0..FIFO_DEPTH;
    dsp_visible   : 0..FIFO_DEPTH;
    res           : array [fifo_index_t] of entry_t;
    res_count     : 0..FIFO_DEPTH;
    res_visible   : 0..FIFO_DEPTH;
    thread        : array [thread_t] of thread_rec_t;
    skid          : array [skid_index_t] of command_t;
    skid_count    : 0..SKID_DEPTH;
    done_queue    : array [write_t] of write_t;
    done_count    : 0..WRITES;
    epoch_count   : array [epoch_t] of count_t;
    reads         : array [read_index_t] of read_t;
    read_count    : 0..READ_DEPTH;
    dead          : boolean;
    content       : version_t;
  end;

  lookup_state_t : enum { NEW, IN_PIPE, IN_CHANNEL, ANSWERED, LOST };
  write_state_t  : enum { UNSENT, BUFFERED, COMPLETED };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- host and top
  next_lookup      : 0..LOOKUPS;
  next_write       : 0..WRITES;
  events_left      : 0..RING_EVENTS;
  pipe             : array [pipe_index_t] of entry_t;
  pipe_count       : 0..PIPE_DEPTH;
  pipe_epoch_count : array [epoch_t] of count_t;
  epoch            : epoch_t;
  buffer           : array [write_t] of slot_t;
  control          : control_t;

  -- channels and their controllers
  channel          : array [channel_t] of channel_rec_t;

  -- reference state for the checks
  lookup_state     : array [lookup_t] of lookup_state_t;
  lookup_channel   : array [lookup_t] of channel_t;
  lookup_epoch     : array [lookup_t] of epoch_t;
  lookup_need      : array [lookup_t] of version_t;
  write_state      : array [write_t] of write_state_t;
  applied          : array [write_t] of array [channel_t] of boolean;
  older            : array [write_t] of array [lookup_t] of boolean;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function total_count(e : epoch_t) : count_t;
var sum : count_t;
begin
  sum := pipe_epoch_count[e];
  for c : channel_t do
    sum := sum + channel[c].epoch_count[e];
  end;
  return sum;
end;

function outstanding(c : channel_t) : count_t;
begin
  return channel[c].epoch_count[0] + channel[c].epoch_count[1];
end;

function in_service(c : channel_t) : boolean;
begin
  return c = RUN_CHANNEL | control.sequence = RUNNING;
end;

function dsp_ready(c : channel_t) : boolean;
begin
  return !channel[c].reset_engine & channel[c].dsp_count < FIFO_DEPTH;
end;

function res_has_space(c : channel_t) : boolean;
begin
  return channel[c].res_count < FIFO_DEPTH;
end;

function engine_clocked() : boolean;
begin
  return channel[STOP_CHANNEL].gate & !channel[STOP_CHANNEL].reset_engine;
end;

function write_in_skid() : boolean;
begin
  for i : skid_index_t do
    if i < channel[STOP_CHANNEL].skid_count then
      if channel[STOP_CHANNEL].skid[i].is_write then
        return true;
      end;
    end;
  end;
  return false;
end;

function channel_drained() : boolean;
begin
  return channel[STOP_CHANNEL].dsp_visible = 0
       & channel[STOP_CHANNEL].skid_count = 0
       & (forall t : thread_t do
            channel[STOP_CHANNEL].thread[t].state = FREE
          end)
       & channel[STOP_CHANNEL].done_count = 0;
end;

function channel_idle() : boolean;
begin
  return channel_drained() & channel[STOP_CHANNEL].res_count = 0;
end;

function channel_quiet() : boolean;
begin
  return channel_idle()
       & channel[STOP_CHANNEL].dsp_count = 0
       & outstanding(STOP_CHANNEL) = 0
       & (forall w : write_t do
            buffer[w].valid & buffer[w].sent[STOP_CHANNEL]
              -> buffer[w].done[STOP_CHANNEL]
          end);
end;

function copies_in_channel(l : lookup_t; c : channel_t) : 0..FIFO_DEPTH * 2 + THREADS;
var n : 0..FIFO_DEPTH * 2 + THREADS;
begin
  n := 0;
  for i : fifo_index_t do
    if i < channel[c].dsp_count then
      if channel[c].dsp[i].kind = LOOKUP then
        if channel[c].dsp[i].lookup = l then
          n := n + 1;
        end;
      end;
    end;
    if i < channel[c].res_count then
      if channel[c].res[i].kind = LOOKUP then
        if channel[c].res[i].lookup = l then
          n := n + 1;
        end;
      end;
    end;
  end;
  for t : thread_t do
    if channel[c].thread[t].state != FREE then
      if channel[c].thread[t].lookup = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function copies_in_pipe(l : lookup_t) : 0..PIPE_DEPTH;
var n : 0..PIPE_DEPTH;
begin
  n := 0;
  for i : pipe_index_t do
    if i < pipe_count then
      if pipe[i].kind = LOOKUP then
        if pipe[i].lookup = l then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function write_in_pipe(w : write_t) : boolean;
begin
  for i : pipe_index_t do
    if i < pipe_count then
      if pipe[i].kind = WRITE then
        if pipe[i].write = w then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function lookups_held(c : channel_t; e : epoch_t) : count_t;
var n : count_t;
begin
  n := 0;
  for l : lookup_t do
    if lookup_state[l] = IN_CHANNEL then
      if lookup_channel[l] = c & lookup_epoch[l] = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function lookups_lost() : count_t;
var n : count_t;
begin
  n := 0;
  for l : lookup_t do
    if lookup_state[l] = LOST then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Queue steps
-- ----------------------------------------------------------------------------

procedure pipe_pop();
begin
  for i : pipe_index_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[pipe_count - 1];
  pipe_count := pipe_count - 1;
end;

procedure dsp_pop(c : channel_t);
begin
  for i : fifo_index_t do
    if i + 1 < channel[c].dsp_count then
      channel[c].dsp[i] := channel[c].dsp[i + 1];
    end;
  end;
  undefine channel[c].dsp[channel[c].dsp_count - 1];
  channel[c].dsp_count := channel[c].dsp_count - 1;
  if c = STOP_CHANNEL then
    channel[c].dsp_visible := channel[c].dsp_visible - 1;
  end;
end;

procedure dsp_push_write(c : channel_t; w : write_t);
begin
  channel[c].dsp[channel[c].dsp_count].kind  := WRITE;
  channel[c].dsp[channel[c].dsp_count].write := w;
  channel[c].dsp_count := channel[c].dsp_count + 1;
  buffer[w].sent[c] := true;
end;

procedure res_pop(c : channel_t);
begin
  for i : fifo_index_t do
    if i + 1 < channel[c].res_count then
      channel[c].res[i] := channel[c].res[i + 1];
    end;
  end;
  undefine channel[c].res[channel[c].res_count - 1];
  channel[c].res_count   := channel[c].res_count - 1;
  channel[c].res_visible := channel[c].res_visible - 1;
end;

procedure skid_pop();
begin
  alias engine : channel[STOP_CHANNEL] do
    for i : skid_index_t do
      if i + 1 < engine.skid_count then
        engine.skid[i] := engine.skid[i + 1];
      end;
    end;
    undefine engine.skid[engine.skid_count - 1];
    engine.skid_count := engine.skid_count - 1;
  end;
end;

procedure report_done(index : write_t);
begin
  alias engine : channel[STOP_CHANNEL] do
    engine.res[engine.res_count].kind  := WRITE;
    engine.res[engine.res_count].write := engine.done_queue[index];
    engine.res_count := engine.res_count + 1;
    for i : write_t do
      if i >= index & i + 1 < engine.done_count then
        engine.done_queue[i] := engine.done_queue[i + 1];
      end;
    end;
    undefine engine.done_queue[engine.done_count - 1];
    engine.done_count := engine.done_count - 1;
  end;
end;

procedure reads_pop();
begin
  alias engine : channel[STOP_CHANNEL] do
    for i : read_index_t do
      if i + 1 < engine.read_count then
        engine.reads[i] := engine.reads[i + 1];
      end;
    end;
    undefine engine.reads[engine.read_count - 1];
    engine.read_count := engine.read_count - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Shared steps
-- ----------------------------------------------------------------------------

procedure latch_drained();
begin
  for w : write_t do
    if buffer[w].valid then
      if buffer[w].phase = WAIT_DRAIN then
        if total_count(buffer[w].mark) = 0 then
          buffer[w].phase := DRAINED;
        end;
      end;
    end;
  end;
end;

procedure apply_write(c : channel_t; w : write_t);
begin
  assert buffer[w].valid "controller got a write that write_buf no longer holds";
  assert !buffer[w].done[c] "write applied again after its completion was seen";
  assert !applied[w][c] "write applied twice";
  applied[w][c] := true;
  channel[c].content := w + 1;
end;

procedure check_read(c : channel_t; l : lookup_t);
begin
  assert channel[c].content >= lookup_need[l] "lookup misses an older node write";
end;

procedure answer_lookup(c : channel_t; l : lookup_t);
begin
  assert lookup_state[l] = IN_CHANNEL "result for a lookup that is not outstanding";
  assert lookup_channel[l] = c "result from the wrong channel";
  channel[c].epoch_count[lookup_epoch[l]] :=
    channel[c].epoch_count[lookup_epoch[l]] - 1;
  lookup_state[l] := ANSWERED;
  undefine lookup_channel[l];
  undefine lookup_epoch[l];
  undefine lookup_need[l];
  latch_drained();
end;

procedure mark_done(c : channel_t; w : write_t);
begin
  assert buffer[w].valid "write done for an empty write_buf slot";
  assert buffer[w].sent[c] "write done for a write never sent";
  assert !buffer[w].done[c] "write done twice";
  buffer[w].done[c] := true;
  if forall d : channel_t do buffer[w].done[d] end then
    buffer[w].phase := WAIT_FLIP;
    for l : lookup_t do
      older[w][l] := lookup_state[l] = IN_PIPE | lookup_state[l] = IN_CHANNEL;
    end;
  end;
end;

procedure clear_channel(c : channel_t);
begin
  undefine channel[c].dsp;
  channel[c].dsp_count     := 0;
  channel[c].dsp_visible   := 0;
  undefine channel[c].res;
  channel[c].res_count     := 0;
  channel[c].res_visible   := 0;
  for t : thread_t do
    channel[c].thread[t].state := FREE;
    undefine channel[c].thread[t].lookup;
  end;
  undefine channel[c].skid;
  channel[c].skid_count    := 0;
  undefine channel[c].done_queue;
  channel[c].done_count    := 0;
  channel[c].request_sync  := false;
  channel[c].stop_ack      := false;
  channel[c].level_sync    := false;
  channel[c].gate          := true;
  channel[c].reset_engine  := true;
  channel[c].reset_ungated := true;
end;

procedure forget_incomplete_writes();
begin
  for w : write_t do
    if buffer[w].valid then
      if !buffer[w].done[STOP_CHANNEL] then
        buffer[w].sent[STOP_CHANNEL] := false;
      end;
    end;
  end;
end;

-- The controller is not reset with the channel, so reads it still holds come
-- back later with a thread number that no longer means anything.
procedure assert_reset();
begin
  control.reset_pin := true;
  clear_channel(STOP_CHANNEL);
  for i : read_index_t do
    if i < channel[STOP_CHANNEL].read_count then
      channel[STOP_CHANNEL].reads[i].stale := true;
    end;
  end;
  forget_incomplete_writes();
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  -- top
  next_lookup := 0;
  next_write  := 0;
  events_left := RING_EVENTS;
  undefine pipe;
  pipe_count  := 0;
  epoch       := 0;
  for e : epoch_t do
    pipe_epoch_count[e] := 0;
  end;

  for w : write_t do
    undefine buffer[w];
    buffer[w].valid := false;
    write_state[w]  := UNSENT;
  end;
  undefine applied;
  undefine older;

  -- sequencer
  control.stop_bit       := false;
  control.reset_bit      := false;
  control.out_of_service := false;
  control.sequence       := RUNNING;
  control.stop_req       := false;
  control.ack_seen       := false;
  control.reset_pin      := false;
  control.lost           := 0;

  -- channels
  for c : channel_t do
    clear_channel(c);
    channel[c].reset_engine  := false;
    channel[c].reset_ungated := false;
    for e : epoch_t do
      channel[c].epoch_count[e] := 0;
    end;
    undefine channel[c].reads;
    channel[c].read_count := 0;
    channel[c].dead       := false;
    channel[c].content    := 0;
  end;

  -- reference state
  for l : lookup_t do
    lookup_state[l] := NEW;
  end;
  undefine lookup_channel;
  undefine lookup_epoch;
  undefine lookup_need;
end;

-- ----------------------------------------------------------------------------
-- Host port and ring
-- ----------------------------------------------------------------------------

rule "host sends lookup"
  next_lookup < LOOKUPS & pipe_count < PIPE_DEPTH
==>
var l : lookup_t;
begin
  l := next_lookup;
  pipe[pipe_count].kind   := LOOKUP;
  pipe[pipe_count].lookup := l;
  pipe_count := pipe_count + 1;
  pipe_epoch_count[epoch] := pipe_epoch_count[epoch] + 1;
  lookup_state[l] := IN_PIPE;
  lookup_epoch[l] := epoch;
  lookup_need[l]  := next_write;
  next_lookup     := next_lookup + 1;
end;

rule "host sends node write"
  next_write < WRITES & pipe_count < PIPE_DEPTH
==>
var w : write_t;
begin
  w := next_write;
  pipe[pipe_count].kind  := WRITE;
  pipe[pipe_count].write := w;
  pipe_count := pipe_count + 1;
  buffer[w].valid := true;
  buffer[w].phase := COLLECTING;
  for c : channel_t do
    buffer[w].sent[c] := false;
    buffer[w].done[c] := false;
    applied[w][c]     := false;
  end;
  write_state[w] := BUFFERED;
  next_write     := next_write + 1;
end;

rule "ring sets stop bit"
  !control.stop_bit & events_left > 0
==>
begin
  events_left := events_left - 1;
  control.stop_bit := true;
end;

rule "ring clears stop bit"
  control.stop_bit
==>
begin
  control.stop_bit := false;
end;

-- A reset is always allowed once the controller has stopped answering,
-- because it is the host's only way back.
rule "ring requests reset"
  !control.reset_bit & (events_left > 0 | channel[STOP_CHANNEL].dead)
==>
begin
  if !channel[STOP_CHANNEL].dead then
    events_left := events_left - 1;
  end;
  control.reset_bit := true;
end;

-- The host resets its controller before it writes RELEASE, which empties the
-- read queue and revives a controller that had stopped answering.
rule "ring writes release"
  control.out_of_service
==>
begin
  undefine channel[STOP_CHANNEL].reads;
  channel[STOP_CHANNEL].read_count := 0;
  channel[STOP_CHANNEL].dead       := false;
  control.out_of_service := false;
end;

-- ----------------------------------------------------------------------------
-- Dispatch and write buffer
-- ----------------------------------------------------------------------------

ruleset c : channel_t do

  rule "dispatch sends lookup"
    pipe_count > 0 & pipe[0].kind = LOOKUP & in_service(c) & dsp_ready(c)
  ==>
  var l : lookup_t;
  begin
    l := pipe[0].lookup;
    channel[c].dsp[channel[c].dsp_count].kind   := LOOKUP;
    channel[c].dsp[channel[c].dsp_count].lookup := l;
    channel[c].dsp_count := channel[c].dsp_count + 1;
    pipe_pop();
    pipe_epoch_count[lookup_epoch[l]] := pipe_epoch_count[lookup_epoch[l]] - 1;
    channel[c].epoch_count[lookup_epoch[l]] :=
      channel[c].epoch_count[lookup_epoch[l]] + 1;
    lookup_state[l]   := IN_CHANNEL;
    lookup_channel[l] := c;
  end;

  rule "dispatch sends node write"
    pipe_count > 0 & pipe[0].kind = WRITE & in_service(c) & dsp_ready(c)
  & !buffer[pipe[0].write].sent[c]
  ==>
  begin
    dsp_push_write(c, pipe[0].write);
  end;

end;

rule "dispatch retires node write"
  pipe_count > 0 & pipe[0].kind = WRITE
& (forall c : channel_t do
     !in_service(c) | buffer[pipe[0].write].sent[c]
   end)
==>
begin
  pipe_pop();
end;

ruleset w : write_t do

  rule "epoch flips for node write"
    buffer[w].valid & buffer[w].phase = WAIT_FLIP & total_count(1 - epoch) = 0
  ==>
  begin
    buffer[w].mark := epoch;
    epoch := 1 - epoch;
    if total_count(buffer[w].mark) = 0 then
      buffer[w].phase := DRAINED;
    else
      buffer[w].phase := WAIT_DRAIN;
    end;
  end;

  -- The slot stays allocated until dispatch has passed the write, because
  -- dispatch still reads its sent mask.
  rule "node write completes"
    buffer[w].valid & buffer[w].phase = DRAINED & !write_in_pipe(w)
  ==>
  begin
    for c : channel_t do
      assert buffer[w].done[c] & applied[w][c]
        "write completed before every channel applied it";
    end;
    for l : lookup_t do
      assert !older[w][l] | lookup_state[l] = ANSWERED | lookup_state[l] = LOST
        "write completed ahead of an older lookup";
    end;
    write_state[w] := COMPLETED;
    undefine buffer[w];
    buffer[w].valid := false;
    undefine applied[w];
    undefine older[w];
  end;

end;

-- ----------------------------------------------------------------------------
-- Response merge
-- ----------------------------------------------------------------------------

ruleset c : channel_t do

  rule "top takes channel result"
    !channel[c].reset_engine & channel[c].res_visible > 0
  ==>
  begin
    if channel[c].res[0].kind = LOOKUP then
      answer_lookup(c, channel[c].res[0].lookup);
    else
      mark_done(c, channel[c].res[0].write);
    end;
    res_pop(c);
  end;

end;

-- ----------------------------------------------------------------------------
-- Stop and reset sequencer
-- ----------------------------------------------------------------------------

alias engine : channel[STOP_CHANNEL] do

  rule "ack synchronizer"
    control.ack_seen != engine.stop_ack
  ==>
  begin
    control.ack_seen := engine.stop_ack;
  end;

  rule "stop begins"
    (control.sequence = RUNNING | control.sequence = REPLAYING)
  & (control.stop_bit | control.reset_bit)
  ==>
  begin
    control.sequence := DRAINING;
  end;

  rule "stop_req raised"
    control.sequence = DRAINING & !control.stop_req & engine.dsp_count = 0
  & (control.stop_bit | control.reset_bit)
  ==>
  begin
    control.stop_req := true;
  end;

  -- A withdrawn stop still completes its handshake, because a stop_ack that
  -- is still on its way would otherwise close the next stop early.
  rule "stop withdrawn"
    control.sequence = DRAINING & !control.stop_bit & !control.reset_bit
  & (!control.stop_req | control.ack_seen)
  ==>
  begin
    control.stop_req := false;
    control.sequence := RESTARTING;
  end;

  rule "channel stopped"
    control.sequence = DRAINING & control.stop_req & control.ack_seen
  & outstanding(STOP_CHANNEL) = 0 & engine.res_visible = 0
  ==>
  begin
    control.sequence := STOPPED;
  end;

  rule "channel reset asserted"
    control.sequence = STOPPED & control.reset_bit
  ==>
  begin
    assert_reset();
    control.sequence := RESET_HOLD;
  end;

  rule "channel reset released"
    control.sequence = RESET_HOLD & !control.ack_seen
  ==>
  begin
    control.reset_pin := false;
    control.sequence  := RESET_WAIT;
  end;

  rule "reset sequence ends"
    control.sequence = RESET_WAIT & control.ack_seen
  ==>
  begin
    control.reset_bit := false;
    control.sequence  := STOPPED;
  end;

  rule "restart begins"
    control.sequence = STOPPED & !control.stop_bit & !control.reset_bit
  ==>
  begin
    control.stop_req := false;
    control.sequence := RESTARTING;
  end;

  rule "restart seen by channel"
    control.sequence = RESTARTING & !control.ack_seen & !control.out_of_service
  ==>
  begin
    assert !engine.stop_ack "channel returned to service on a stale stop_ack";
    control.sequence := REPLAYING;
  end;

  rule "replay sends node write"
    control.sequence = REPLAYING & dsp_ready(STOP_CHANNEL)
  & exists w : write_t do
      buffer[w].valid & !buffer[w].done[STOP_CHANNEL]
    & !buffer[w].sent[STOP_CHANNEL]
    end
  ==>
  var oldest : write_t;
  begin
    for w := WRITES - 1 to 0 by -1 do
      if buffer[w].valid then
        if !buffer[w].done[STOP_CHANNEL] & !buffer[w].sent[STOP_CHANNEL] then
          oldest := w;
        end;
      end;
    end;
    dsp_push_write(STOP_CHANNEL, oldest);
  end;

  rule "replay ends"
    control.sequence = REPLAYING
  & (forall w : write_t do
       !buffer[w].valid | buffer[w].sent[STOP_CHANNEL]
     end)
  ==>
  begin
    control.sequence := RUNNING;
  end;

  rule "drain time-out forces reset"
    control.sequence = DRAINING & control.reset_bit & engine.res_visible = 0
  ==>
  var removed : count_t;
  begin
    -- lookups lost
    removed := 0;
    for l : lookup_t do
      if lookup_state[l] = IN_CHANNEL then
        if lookup_channel[l] = STOP_CHANNEL then
          lookup_state[l] := LOST;
          undefine lookup_channel[l];
          undefine lookup_epoch[l];
          undefine lookup_need[l];
          removed := removed + 1;
        end;
      end;
    end;
    assert removed = outstanding(STOP_CHANNEL)
      "lost count differs from the lookups removed";
    control.lost := control.lost + removed;
    for e : epoch_t do
      engine.epoch_count[e] := 0;
    end;
    latch_drained();

    -- A write whose completion had not reached the top is replayed after
    -- RELEASE, so it may be applied a second time.
    for w : write_t do
      if buffer[w].valid then
        if !buffer[w].done[STOP_CHANNEL] then
          applied[w][STOP_CHANNEL] := false;
        end;
      end;
    end;

    -- channel reset
    control.out_of_service := true;
    control.stop_req       := true;
    assert_reset();
    control.sequence := RESET_HOLD;
  end;

end;

-- ----------------------------------------------------------------------------
-- Channel control on the ungated mclk branch
-- ----------------------------------------------------------------------------

alias engine : channel[STOP_CHANNEL] do

  rule "reset released on clk_core side and gated mclk"
    !control.reset_pin & engine.reset_engine
  ==>
  begin
    engine.reset_engine := false;
  end;

  rule "reset released on ungated mclk branch"
    !control.reset_pin & engine.reset_ungated
  ==>
  begin
    engine.reset_ungated := false;
  end;

  rule "stop_req synchronizer"
    !engine.reset_ungated & engine.request_sync != control.stop_req
  ==>
  begin
    engine.request_sync := control.stop_req;
    engine.gate := true;
  end;

  rule "fifo level synchronizer"
    !engine.reset_ungated & engine.level_sync != (engine.dsp_count > 0)
  ==>
  begin
    engine.level_sync := engine.dsp_count > 0;
  end;

  rule "stop_ack raised"
    !engine.reset_ungated & engine.request_sync & !engine.stop_ack
  & channel_idle()
  ==>
  begin
    engine.stop_ack := true;
  end;

  rule "stop_ack dropped"
    !engine.reset_ungated & !engine.request_sync & engine.stop_ack
  ==>
  begin
    engine.stop_ack := false;
  end;

  rule "gate opens on fifo level"
    !engine.reset_ungated & !engine.gate & engine.level_sync
  ==>
  begin
    engine.gate := true;
  end;

  rule "gate closes when idle"
    !engine.reset_ungated & !engine.reset_engine & engine.gate & channel_idle()
  ==>
  begin
    engine.gate := false;
  end;

end;

-- ----------------------------------------------------------------------------
-- Thread engine on the gated mclk
-- ----------------------------------------------------------------------------

alias engine : channel[STOP_CHANNEL] do

  rule "dsp_fifo entry seen by channel"
    engine_clocked() & engine.dsp_visible < engine.dsp_count
  ==>
  begin
    engine.dsp_visible := engine.dsp_visible + 1;
  end;

  rule "res_fifo entry seen by top"
    !engine.reset_engine & engine.res_visible < engine.res_count
  ==>
  begin
    engine.res_visible := engine.res_visible + 1;
  end;

  rule "channel takes node write"
    engine_clocked() & engine.dsp_visible > 0 & engine.dsp[0].kind = WRITE
  & engine.skid_count < SKID_DEPTH
  ==>
  begin
    engine.skid[engine.skid_count].is_write := true;
    engine.skid[engine.skid_count].write    := engine.dsp[0].write;
    engine.skid_count := engine.skid_count + 1;
    dsp_pop(STOP_CHANNEL);
  end;

  rule "channel starts lookup"
    engine_clocked() & engine.dsp_visible > 0 & engine.dsp[0].kind = LOOKUP
  & !write_in_skid()
  & exists t : thread_t do engine.thread[t].state = FREE end
  ==>
  var chosen : thread_t;
  begin
    for t : thread_t do
      if engine.thread[t].state = FREE then
        chosen := t;
      end;
    end;
    engine.thread[chosen].state  := READY;
    engine.thread[chosen].lookup := engine.dsp[0].lookup;
    dsp_pop(STOP_CHANNEL);
  end;

  ruleset t : thread_t do

    rule "thread issues read"
      engine_clocked() & engine.thread[t].state = READY
    & engine.skid_count < SKID_DEPTH
    ==>
    begin
      engine.skid[engine.skid_count].is_write := false;
      engine.skid[engine.skid_count].thread   := t;
      engine.skid_count := engine.skid_count + 1;
      engine.thread[t].state := WAITING;
    end;

    rule "thread pushes result"
      engine_clocked() & engine.thread[t].state = FINISHED
    & res_has_space(STOP_CHANNEL)
    ==>
    begin
      engine.res[engine.res_count].kind   := LOOKUP;
      engine.res[engine.res_count].lookup := engine.thread[t].lookup;
      engine.res_count := engine.res_count + 1;
      engine.thread[t].state := FREE;
      undefine engine.thread[t].lookup;
    end;

  end;

  -- Completions leave in the order the controller accepted the writes. A
  -- forced reset then loses only the newest ones, and their replay restores
  -- the node in order.
  rule "channel reports write done"
    engine_clocked() & engine.done_count > 0 & res_has_space(STOP_CHANNEL)
  ==>
  begin
    report_done(0);
  end;

end;

-- ----------------------------------------------------------------------------
-- Memory controller of the stopped channel
-- ----------------------------------------------------------------------------

alias engine : channel[STOP_CHANNEL] do

  rule "controller accepts command"
    engine_clocked() & !engine.dead & engine.skid_count > 0
  & (engine.skid[0].is_write | engine.read_count < READ_DEPTH)
  ==>
  var t : thread_t;
  begin
    if engine.skid[0].is_write then
      apply_write(STOP_CHANNEL, engine.skid[0].write);
      engine.done_queue[engine.done_count] := engine.skid[0].write;
      engine.done_count := engine.done_count + 1;
    else
      t := engine.skid[0].thread;
      check_read(STOP_CHANNEL, engine.thread[t].lookup);
      engine.reads[engine.read_count].thread := t;
      engine.reads[engine.read_count].stale  := false;
      engine.read_count := engine.read_count + 1;
    end;
    skid_pop();
  end;

  rule "controller returns read"
    !engine.dead & engine.read_count > 0
  ==>
  var t : thread_t;
  begin
    t := engine.reads[0].thread;
    if !engine.reads[0].stale then
      assert engine_clocked() "read data arrives at a stopped clock";
      assert engine.thread[t].state = WAITING
        "read data for a thread that is not waiting";
      engine.thread[t].state := FINISHED;
    end;
    reads_pop();
  end;

  rule "controller stops answering"
    !engine.dead & events_left > 0
  ==>
  begin
    events_left := events_left - 1;
    engine.dead := true;
  end;

end;

-- ----------------------------------------------------------------------------
-- Running channel
-- ----------------------------------------------------------------------------

alias server : channel[RUN_CHANNEL] do

  rule "running channel serves entry"
    server.dsp_count > 0 & res_has_space(RUN_CHANNEL)
  ==>
  begin
    if server.dsp[0].kind = WRITE then
      apply_write(RUN_CHANNEL, server.dsp[0].write);
      server.res[server.res_count].kind  := WRITE;
      server.res[server.res_count].write := server.dsp[0].write;
    else
      check_read(RUN_CHANNEL, server.dsp[0].lookup);
      server.res[server.res_count].kind   := LOOKUP;
      server.res[server.res_count].lookup := server.dsp[0].lookup;
    end;
    server.res_count   := server.res_count + 1;
    server.res_visible := server.res_count;
    dsp_pop(RUN_CHANNEL);
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every outstanding lookup is held exactly once"
  forall l : lookup_t do
    (lookup_state[l] = IN_PIPE) = (copies_in_pipe(l) = 1)
  & (forall c : channel_t do
       (lookup_state[l] = IN_CHANNEL & lookup_channel[l] = c)
         = (copies_in_channel(l, c) = 1)
     & copies_in_channel(l, c) <= 1
     end)
  end;

invariant "outstanding counts match the lookups held"
  forall e : epoch_t do
    forall c : channel_t do
      channel[c].epoch_count[e] = lookups_held(c, e)
    end
  end;

invariant "lost counter matches the lookups lost"
  control.lost = lookups_lost();

invariant "a stopped channel holds no work"
  control.sequence = STOPPED -> channel_quiet();

invariant "a completed write is in every channel"
  forall w : write_t do
    write_state[w] = COMPLETED ->
      forall c : channel_t do channel[c].content > w end
  end;

liveness "every state can return to full service with all requests answered"
  next_lookup = LOOKUPS & next_write = WRITES
& (forall l : lookup_t do
     lookup_state[l] = ANSWERED | lookup_state[l] = LOST
   end)
& (forall w : write_t do write_state[w] = COMPLETED end)
& control.sequence = RUNNING & !control.out_of_service;
