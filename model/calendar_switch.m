-- Calendar switch over the overhead: C, CR and CA between two ends

const
  DEPTH: 2;                  -- periods in flight each way
  BAD_LANES: 1;              -- lanes whose overhead may fail its check in a period
  HOLD_CR_UNTIL_CA_LOW: true;
  ACCEPT_SELF_CLEAR: true;

type
  end_t: 0..1;
  cal_t: 0..1;
  version_t: 0..2;
  bad_t: 0..4;
  depth_t: 0..DEPTH;
  phase_t: enum { RX_IDLE, RX_ACCEPTED };

  period_t: record
    c: cal_t;
    cr: boolean;
    ca: boolean;
    bad: bad_t;              -- lanes whose check failed; all lanes carry the same fields
    built: version_t;        -- content of the calendar the period was built with
  end;

  channel_t: record
    count: depth_t;
    slot: array [0..DEPTH-1] of period_t;
  end;

  end_state_t: record
    -- transmit side
    tx_cal: cal_t;
    tx_switch: boolean;      -- TX_SWITCH reads 1
    tx_ca_low: boolean;      -- CA = 0 received since our last switch
    tx_ca_seen: boolean;     -- CA = 1 received that may complete the request
    tx_version: array [cal_t] of version_t;

    -- receive side
    rx_cal: cal_t;
    rx_cr: boolean;
    rx_ca: boolean;
    rx_accept: boolean;      -- RX_ACCEPT
    ca_sent: boolean;        -- CA = 1 sent since the received C last changed
    rx_version: array [cal_t] of version_t;

    -- software of this end's receive side
    phase: phase_t;
    job_valid: boolean;      -- the far end has written a new transmit calendar
    job_cal: cal_t;
    job_version: version_t;
    active_cal: cal_t;
  end;

var
  node: array [end_t] of end_state_t;
  channel: array [end_t] of channel_t;    -- channel[e] carries e's transmit periods

function next_version(v: version_t): version_t;
begin
  if v = 2 then return 0; else return v + 1; endif;
end;

function votes(bad: bad_t): bad_t;
var count: bad_t;
begin
  count := 0;
  for lane: 0..3 do
    if lane >= bad then count := count + 1; endif;
  endfor;
  return count;
end;

-- SEND A PERIOD
ruleset e: end_t; bad: bad_t do
rule "send period"
  channel[e].count < DEPTH & bad <= BAD_LANES
==>
var
  period: period_t;
  switching: boolean;
begin
  alias n: node[e] do
    switching := n.tx_switch & n.tx_ca_seen;
    if switching then
      n.tx_cal := 1 - n.tx_cal;
      n.tx_switch := false;
      n.tx_ca_seen := false;
      n.tx_ca_low := false;
    endif;

    period.c := n.tx_cal;
    if HOLD_CR_UNTIL_CA_LOW then
      period.cr := n.tx_switch & n.tx_ca_low;
    else
      period.cr := n.tx_switch;
    endif;
    period.ca := n.rx_cr & n.rx_accept;
    period.bad := bad;
    period.built := n.tx_version[n.tx_cal];
    if period.ca then n.ca_sent := true; endif;

    channel[e].slot[channel[e].count] := period;
    channel[e].count := channel[e].count + 1;
  endalias;
end;
endruleset;

-- RECEIVE A PERIOD
ruleset e: end_t do
rule "receive period"
  channel[1 - e].count > 0
==>
var
  period: period_t;
  used: cal_t;
begin
  period := channel[1 - e].slot[0];
  for i: 0..DEPTH-2 do
    if i + 1 < channel[1 - e].count then
      channel[1 - e].slot[i] := channel[1 - e].slot[i + 1];
    endif;
  endfor;
  undefine channel[1 - e].slot[channel[1 - e].count - 1];
  channel[1 - e].count := channel[1 - e].count - 1;

  alias n: node[e] do
    if votes(period.bad) = 0 then
      -- no majority: calendar, CR and CA stay
      used := n.rx_cal;
    else
      used := period.c;
      if period.c != n.rx_cal then
        assert n.ca_sent "unexpected-switch alarm in a legal exchange";
        n.ca_sent := false;
        if ACCEPT_SELF_CLEAR then n.rx_accept := false; endif;
        n.rx_cal := period.c;
      endif;
      n.rx_cr := period.cr;
      n.rx_ca := period.ca;

      if !period.ca then
        n.tx_ca_low := true;
      elsif n.tx_switch & (n.tx_ca_low | !HOLD_CR_UNTIL_CA_LOW) then
        n.tx_ca_seen := true;
      else
        assert !n.tx_ca_low "CA = 1 received with no request outstanding";
      endif;
    endif;

    assert n.rx_version[used] = period.built "period received with a calendar other than the one it was built with";
  endalias;
end;
endruleset;

-- SOFTWARE: NEW TRANSMIT CALENDAR AND TX_SWITCH
ruleset e: end_t do
rule "software requests a switch"
  !node[e].tx_switch & !node[1 - e].job_valid
==>
var
  spare: cal_t;
  version: version_t;
begin
  spare := 1 - node[e].tx_cal;
  version := next_version(node[e].tx_version[node[e].tx_cal]);
  node[e].tx_version[spare] := version;
  node[e].tx_switch := true;

  node[1 - e].job_valid := true;
  node[1 - e].job_cal := spare;
  node[1 - e].job_version := version;
end;
endruleset;

-- SOFTWARE: RECEIVE CALENDAR AND RX_ACCEPT
ruleset e: end_t do
rule "software writes the receive calendar and accepts"
  node[e].phase = RX_IDLE & node[e].job_valid & node[e].rx_cal != node[e].job_cal
==>
begin
  alias n: node[e] do
    n.rx_version[n.job_cal] := n.job_version;
    n.rx_accept := true;
    n.active_cal := n.job_cal;
    n.job_valid := false;
    undefine n.job_cal;
    undefine n.job_version;
    n.phase := RX_ACCEPTED;
  endalias;
end;
endruleset;

-- Without the self-clearing RX_ACCEPT, software clears it once STATUS shows the switch.
ruleset e: end_t do
rule "software sees the receive switch"
  node[e].phase = RX_ACCEPTED & node[e].rx_cal = node[e].active_cal
==>
begin
  if !ACCEPT_SELF_CLEAR then node[e].rx_accept := false; endif;
  node[e].phase := RX_IDLE;
  undefine node[e].active_cal;
end;
endruleset;

startstate
begin
  for e: end_t do
    node[e].tx_cal := 0;
    node[e].tx_switch := false;
    node[e].tx_ca_low := true;
    node[e].tx_ca_seen := false;
    node[e].tx_version[0] := 0;
    node[e].tx_version[1] := 0;
    node[e].rx_cal := 0;
    node[e].rx_cr := false;
    node[e].rx_ca := false;
    node[e].rx_accept := false;
    node[e].ca_sent := false;
    node[e].rx_version[0] := 0;
    node[e].rx_version[1] := 0;
    node[e].phase := RX_IDLE;
    node[e].job_valid := false;
    undefine node[e].job_cal;
    undefine node[e].job_version;
    undefine node[e].active_cal;
    channel[e].count := 0;
    undefine channel[e].slot;
  endfor;
end;

-- PROPERTIES
ruleset e: end_t do
  liveness "a requested switch completes" !node[e].tx_switch;
endruleset;
