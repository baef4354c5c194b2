#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

WARPS = 8
QUEUE = 4                 # slice intake queue entries
SKID = 3                  # allocation skid queue entries behind the issue port register
REUSE_GAP = 3             # edges from a token's last clear to its next pick
ALLOC_FREE = 5            # free tokens that alloc_ready needs
BACKLOG_ON = 6            # ECO revision: draining tokens that drop alloc_ready
BACKLOG_OFF = 2           # and the count at which it may rise again
BROKEN = set()            # ECO rules left out with --broken, so that the checks are seen to fail


def bank(reg):
    return reg & 3


def word(reg):
    return reg >> 5


@dataclass(eq=False)
class Instr:
    warp: int
    srcs: tuple = ()
    dst: int = None
    size: int = 0             # intake_dst_size, 3 is taken as 2
    long: bool = False
    tag: str = ''
    token: int = None         # filled in by the model
    issued: bool = False
    returned: bool = False

    @property
    def group(self):
        if self.dst is None:
            return set()
        count = 1 << min(self.size, 2)
        first = self.dst & ~(count - 1)
        return set(range(first, first + count))

    @property
    def named(self):
        return set(self.srcs) | self.group

    @property
    def reads(self):
        words = {}
        for reg in self.named:
            words.setdefault(bank(reg), set()).add(word(reg))
        return max((len(w) for w in words.values()), default=1)


@dataclass(eq=False)
class Lookup:
    instr: Instr
    lanes: dict = field(default_factory=dict)     # register -> token or None
    follows: bool = False
    fed: int = None
    passes: int = 0


@dataclass(eq=False)
class Row:
    instr: Instr
    bits: set
    follows: bool


@dataclass
class Record:
    state: str = 'free'       # free, out, drain, cool
    warp: int = None
    mask: set = field(default_factory=set)
    wait: int = 0
    holder: Instr = None


class Slice:
    """One sb_slice with its registers in the top, driven and seen at the top's pins."""

    def __init__(self, tokens=64, eco=False, sweep=64):
        self.tokens = tokens
        self.eco = eco
        self.cycle = 0
        self.sweep = sweep

        # SLICE STATE
        self.table = {}                               # (warp, reg) -> token
        self.records = [Record() for _ in range(tokens)]
        self.rows = [[] for _ in range(WARPS)]        # head first
        self.queue = deque()
        self.reading = None
        self.lane = None
        self.port = None                              # intake port register
        self.issues = deque()                         # issue port register and its skid queue
        self.write = None                             # allocation write register (warp, regs, token)
        self.returns = []                             # slice return register
        self.clear_next = 0
        self.backlog = False
        self.held_cycles = 0

        # OUTPUT AND TOP REGISTERS
        self.top_intake = None
        self.top_issue = None
        self.top_returns = []
        self.slice_ready = [0] * WARPS
        self.top_ready = [0] * WARPS
        self.issue_open = [0] * WARPS
        self.slice_token = None
        self.top_token = None
        self.slice_done = None                        # issue report: (warp, head moved)
        self.top_done = None
        idle = int(sweep == 0)                        # a model built with no sweep starts long after reset
        self.slice_intake_ready = self.top_intake_ready = idle
        self.slice_alloc_ready = self.top_alloc_ready = idle
        self.ret_error = self.rule_error = 0

        # SCHEDULER VIEW
        self.in_tracker = [0] * WARPS
        self.program = [[] for _ in range(WARPS)]     # in the tracker, or long and not yet returned
        self.ret_errors = 0
        self.rule_errors = 0

    # PINS
    def outputs(self):
        return {
            'intake_ready': self.top_intake_ready,
            'alloc_ready': self.top_alloc_ready,
            'alloc_token': self.top_token,
            'issue_done': self.top_done[0] if self.top_done else None,
            'warp_ready': list(self.top_ready),
            'ret_error': self.ret_error,
            'rule_error': self.rule_error,
        }

    def step(self, intake=None, issue=None, returns=()):
        """One cycle. intake is an Instr or None, issue a warp or None, returns a list of tokens.
        Gives the outputs seen in the cycle and the transfers taken at its edge."""
        out = self.outputs()
        take = intake is not None and out['intake_ready'] == 1
        give = issue is not None and out['alloc_ready'] == 1
        if self.top_done and self.top_done[1]:
            self.in_tracker[self.top_done[0]] -= 1
        if take:
            self.in_tracker[intake.warp] += 1
            self.program[intake.warp].append(intake)
        self.edge(intake if take else None, issue if give else None, list(returns))
        self.cycle += 1
        out.update(took_intake=take, took_issue=give)
        return out

    # ONE EDGE
    # Every register is computed from the values of the cycle. A macro read on the edge of a write
    # returns the old word.
    def edge(self, intake, issue, returns):
        table = dict(self.table)
        write = self.write
        masked = {t for t, r in enumerate(self.records) if r.state == 'out'} - set(self.returns)
        depth = sum(r.state == 'drain' for r in self.records)
        free = sum(r.state == 'free' for r in self.records)
        rule_error = ret_error = False

        # WRITE PORTS
        # In the ECO revision a clear takes its banks, and the allocation write is written to the others
        # and held in its register until a cycle in which no clear takes one of its banks.
        clear = self.pick_clear()
        write_banks = {bank(r) for r in write[1]} if write else set()
        taken = set()
        if clear is not None:
            record = self.records[clear]
            for reg in sorted(record.mask):
                if bank(reg) in write_banks and not self.eco:
                    continue
                taken.add(bank(reg))
                assert table.get((record.warp, reg)) == clear, 'clear erases a newer allocation'
                del self.table[(record.warp, reg)]
                record.mask.discard(reg)
            self.clear_next = (clear + 1) % self.tokens
        held = bool(taken & write_banks)
        if write:
            for reg in write[1]:
                if bank(reg) not in taken:
                    self.table[(write[0], reg)] = write[2]
            if not held:
                self.write = None
        self.held_cycles += held

        # ALLOCATION
        # A held write holds the whole stage, whatever its head needs.
        moving = token = done = None
        if self.issues and not held:
            warp = self.issues.popleft()
            head = self.rows[warp][0] if self.rows[warp] else None
            done = (warp, head is not None)
            if head is None:
                rule_error = True
            else:
                rule_error |= bool(head.bits or head.follows)
                moving = warp
                token = self.allocate(warp, head.instr)
        assert len(self.issues) <= SKID, 'allocation skid queue overflow'

        # INTAKE PORT
        # The slice drops an instruction that finds two of its warp in the slice, unless one leaves now.
        if self.port is not None:
            arriving = self.port
            count = len(self.rows[arriving.warp]) + sum(
                look.instr.warp == arriving.warp for look in (self.reading, self.lane, *self.queue) if look)
            if count >= 2 and moving != arriving.warp:
                rule_error = True
                self.program[arriving.warp].remove(arriving)
                self.in_tracker[arriving.warp] -= 1
            else:
                self.queue.append(Lookup(arriving))
                assert len(self.queue) <= QUEUE, 'intake queue overflow'
        self.port = None

        # LOOKUP PIPELINE
        follower = self.follower(moving) if moving is not None else None
        starting = self.queue[0] if self.queue else None
        if starting is not None and starting.passes == 0:
            starting.follows = self.follows(starting.instr)
        inserted = None
        if self.lane is not None:
            look = self.lane
            self.bypass(look, write)
            bits = {t for t in look.lanes.values() if t is not None}
            if look.fed is not None:
                bits.add(look.fed)
            bits &= masked
            if self.feed(look, follower, token):
                bits.add(token)
            inserted = Row(look.instr, bits, look.follows)
        self.lane = self.reading
        if self.lane is not None:
            self.bypass(self.lane, write)
            self.feed(self.lane, follower, token)
        self.reading = None
        if starting is not None:
            look = starting
            for reg in look.instr.named:
                look.lanes[reg] = table.get((look.instr.warp, reg))
            self.bypass(look, write)
            self.feed(look, follower, token)
            look.passes += 1
            if look.passes == look.instr.reads:
                self.reading = self.queue.popleft()
        self.port = self.top_intake

        # COLUMN CLEAR
        seen = set()
        for ret in self.returns:
            if ret in seen or ret >= self.tokens or self.records[ret].state != 'out':
                ret_error = True
                continue
            seen.add(ret)
            record = self.records[ret]
            record.state = 'drain'
            record.holder.returned = True
            self.program[record.warp].remove(record.holder)
            for rows in self.rows:
                for row in rows:
                    row.bits.discard(ret)

        # HEAD MOVE AND ROW INSERTION
        if moving is not None:
            rows = self.rows[moving]
            rows.pop(0)
            if rows and self.feed(rows[0], follower, token):
                rows[0].bits.add(token)
        if inserted is not None:
            assert len(self.rows[inserted.instr.warp]) < 2, 'no free row'
            self.rows[inserted.instr.warp].append(inserted)

        # TOKEN STATES
        for t, record in enumerate(self.records):
            if record.state == 'cool':
                record.wait -= 1
                if record.wait == 0:
                    self.records[t] = Record()
            elif record.state == 'drain' and not record.mask:
                self.records[t] = Record('cool', wait=REUSE_GAP - 1) if REUSE_GAP > 1 else Record()

        # OUTPUT REGISTERS
        # ECO revision: alloc_ready also waits while a clear is picked for the next cycle and the write
        # register will be valid then, since the two can hold the stage, and while the backlog flag is set.
        ready = [int(bool(rows) and not rows[0].bits and not rows[0].follows) for rows in self.rows]
        hold_ahead = self.write is not None and self.pick_clear() is not None and 'hold_term' not in BROKEN
        alloc_ready = int(self.sweep == 0 and not self.issues and free >= ALLOC_FREE
                          and not (self.eco and (hold_ahead or self.backlog)))
        intake_ready = int(self.sweep == 0 and len(self.queue) + (self.port is not None) + (intake is not None) <= 2)
        if self.eco:
            self.backlog = depth >= BACKLOG_ON or (self.backlog and depth > BACKLOG_OFF)

        # The top holds a warp's bit at 0 from the cycle after its issue until the slice reports it.
        reported = self.slice_done[0] if self.slice_done else None
        held_bits = [issue == w or self.issue_open[w] != int(reported == w) for w in range(WARPS)]
        for w in range(WARPS):
            self.issue_open[w] += int(issue == w) - int(reported == w)
        self.top_ready = [0 if held_bits[w] else self.slice_ready[w] for w in range(WARPS)]
        self.slice_ready = ready
        marked = token
        if 'mark_once' in BROKEN and self.write:
            marked = self.write[2]
        self.top_token, self.slice_token = self.slice_token, marked
        self.top_done, self.slice_done = self.slice_done, done
        self.top_intake_ready, self.slice_intake_ready = self.slice_intake_ready, intake_ready
        self.top_alloc_ready, self.slice_alloc_ready = self.slice_alloc_ready, alloc_ready
        self.ret_error, self.rule_error = int(ret_error), int(rule_error)
        self.ret_errors += ret_error
        self.rule_errors += rule_error

        # TOP INPUT REGISTERS
        if self.top_issue is not None:
            self.issues.append(self.top_issue)
        self.returns = self.top_returns
        self.top_returns = returns
        self.top_issue = issue
        self.top_intake = intake
        self.sweep = max(self.sweep - 1, 0)
        self.check()

    # UTILITIES
    def pick_clear(self):
        for step in range(self.tokens):
            t = (self.clear_next + step) % self.tokens
            record = self.records[t]
            if record.state == 'drain' and record.mask and not (self.write and self.write[2] == t):
                return t
        return None

    def allocate(self, warp, instr):
        instr.issued = True
        if not instr.long:
            self.program[warp].remove(instr)
            return None
        free = [t for t, r in enumerate(self.records) if r.state == 'free']
        assert free, 'no free token for an accepted issue'
        token = free[0]
        for record in self.records:
            if record.state == 'drain' and record.warp == warp:
                record.mask -= instr.group
        self.records[token] = Record('out', warp, set(instr.group), holder=instr)
        instr.token = token
        if instr.group:
            self.write = (warp, frozenset(instr.group), token)
        return token

    def bypass(self, look, write):
        if write and write[0] == look.instr.warp:
            for reg in look.instr.named & write[1]:
                look.lanes[reg] = write[2]

    def follows(self, instr):
        older = None
        for look in (self.reading, self.lane):
            if look is not None and look.instr.warp == instr.warp:
                older = look.instr
                break
        else:
            if self.rows[instr.warp]:
                older = self.rows[instr.warp][-1].instr
        return older is not None and older.long and bool(older.group & instr.named)

    def follower(self, warp):
        rows = self.rows[warp]
        if len(rows) > 1:
            return rows[1]
        for look in (self.lane, self.reading) + tuple(self.queue):
            if look is not None and look.instr.warp == warp:
                return look
        return None

    def feed(self, entry, follower, token):
        if follower is not entry or not entry.follows:
            return False
        entry.follows = False
        if isinstance(entry, Lookup):
            entry.fed = token
        return True

    # TRANSACTION LEVEL
    # An instruction waits on every older long instruction of its warp that writes a register it
    # names, until that one has issued and its return has reached the slice.
    def pending(self, instr):
        program = self.program[instr.warp]
        return [x for x in program[:program.index(instr)] if x.long and x.group & instr.named]

    def check(self):
        for rows in self.rows:
            for row in rows:
                waits = self.pending(row.instr)
                tokens = {x.token for x in waits if x.issued}
                assert row.bits == tokens, \
                    f'cycle {self.cycle}: {row.instr.tag} waits on {sorted(row.bits)}, not {sorted(tokens)}'
                assert row.follows == any(not x.issued for x in waits), \
                    f'cycle {self.cycle}: {row.instr.tag} has a wrong follows mark'


# DIRECTED CASES
def ld(warp, dst, size=0, srcs=(), tag=''):
    return Instr(warp, tuple(srcs), dst, size, True, tag or f'LD r{dst}')


def op(warp, srcs, dst=None, tag=''):
    return Instr(warp, tuple(srcs), dst, 0, False, tag or 'ADD')


def run(model, script, cycles):
    """script maps a cycle to a dict with intake, issue and returns. Gives the outputs of each cycle."""
    trace = []
    for cycle in range(cycles):
        act = script.get(cycle, {})
        out = model.step(act.get('intake'), act.get('issue'), act.get('returns', ()))
        for key in ('intake', 'issue'):
            if key in act:
                assert out['took_' + key], f'cycle {cycle}: {key} not taken'
        trace.append(out)
    return trace


def ready_cycles(trace, warp):
    return [c for c, out in enumerate(trace) if out['warp_ready'][warp]]


def first_ready(trace, warp, after):
    return next(c for c, out in enumerate(trace) if c > after and out['warp_ready'][warp])


def token_at(trace, cycle):
    token = trace[cycle]['alloc_token']
    assert token is not None, f'no token in cycle {cycle}'
    return token


def case_latency():
    model = Slice(sweep=0)
    trace = run(model, {2: {'intake': op(0, [5])}}, 12)
    assert first_ready(trace, 0, 0) == 8, 'intake to ready is n + 6'
    model = Slice(sweep=0)
    trace = run(model, {0: {'issue': 0}}, 6)
    assert trace[1]['warp_ready'][0] == 0 and trace[4]['warp_ready'][0] == 0


def case_follows(gap):
    # LD r9 issues in cycle 6. ADD r9 enters gap cycles later (negative: before).
    model = Slice(sweep=0)
    add = op(0, [9], 10, tag='ADD r10, r9')
    script = {0: {'intake': ld(0, 9)}, 6: {'issue': 0}}
    script.setdefault(6 + gap, {})['intake'] = add
    trace = run(model, script, 14)
    token = token_at(trace, 10)
    assert all(out['warp_ready'][0] == 0 for out in trace[7:14]), f'ADD ready early (gap {gap})'
    trace = run(model, {0: {'returns': [token]}}, 8)
    assert first_ready(trace, 0, -1) == 4, f'ADD ready 4 cycles after the return (gap {gap})'


def case_third():
    # ADD r9 enters with the issue of LD r9 and follows OP r2. It reads the table on the edge that
    # picks LD r9's token and takes the token from the allocation write in the next stage.
    model = Slice(sweep=0)
    script = {0: {'intake': ld(0, 9)}, 1: {'intake': op(0, [2], 12, tag='OP r12, r2')},
              6: {'issue': 0, 'intake': op(0, [9], 10, tag='ADD r10, r9')}, 10: {'issue': 0}}
    trace = run(model, script, 16)
    token = token_at(trace, 10)
    assert ready_cycles(trace, 0) == [6, 10], 'OP r12 is ready and ADD r10 waits'
    trace = run(model, {0: {'returns': [token]}}, 6)
    assert first_ready(trace, 0, -1) == 4


def case_return_at_insertion():
    model = Slice(sweep=0)
    run(model, {0: {'intake': ld(0, 9)}, 6: {'issue': 0}}, 10)
    token = token_at(run(model, {}, 1), 0)
    # ADD r9 enters in cycle 11, reads the entry in cycle 13 and is inserted on the edge of cycle 15,
    # which is also the column clear of a return in cycle 13.
    trace = run(model, {0: {'intake': op(0, [9])}, 2: {'returns': [token]}}, 9)
    assert first_ready(trace, 0, -1) == 6, 'ADD is inserted without the returned token'


def case_reuse():
    model = Slice(sweep=0)
    script = {0: {'intake': ld(0, 9)}, 6: {'issue': 0}}
    for w in range(1, 4):
        script[w] = {'intake': ld(w, 20)}
    trace = run(model, script, 11)
    t0 = token_at(trace, 10)
    # T0 returns in cycle r and its clear of r9 is written on the edge of cycle r + 3, when ADD r9 reads
    # the entry. Warps 1 to 3 take tokens on the edges of cycles r + 4 to r + 6, and only the last may
    # take T0 again.
    trace = run(model, {0: {'returns': [t0]}, 1: {'intake': op(0, [9], tag='ADD r9')},
                        2: {'issue': 1}, 3: {'issue': 2}, 4: {'issue': 3}}, 14)
    given = [token_at(trace, c) for c in (6, 7, 8)]
    assert t0 not in given[:2] and given[2] == t0, 'T0 is given three edges after its clear'
    assert first_ready(trace, 0, 0) == 7, 'ADD does not wait on the next holder of its token'
    assert all(out['warp_ready'][0] for out in trace[7:14])


def case_strip():
    model = Slice(sweep=0)
    script = {0: {'intake': ld(0, 9)}, 1: {'intake': ld(0, 8, 2, tag='LD.128 r8')}, 6: {'issue': 0}}
    for w in range(1, 5):
        script[1 + w] = {'intake': ld(w, 1)}                  # r1 sits in bank 1, as r9 does
    trace = run(model, script, 11)
    t1 = token_at(trace, 10)
    # T1 returns in cycle 11 and drains from cycle 14. Warps 1 to 4 issue in cycles 11 to 14, so their
    # allocation writes take bank 1 in cycles 14 to 17 and T1's clear of r9 waits. LD.128 issues in
    # cycle 15 and takes r9 out of T1's clears on the edge of cycle 17.
    script = {0: {'returns': [t1], 'issue': 1}, 1: {'issue': 2}, 2: {'issue': 3}, 3: {'issue': 4},
              4: {'issue': 0}, 7: {'intake': op(0, [9], tag='ADD r9')}}
    trace = run(model, script, 20)
    assert ready_cycles(trace, 0)[:1] == [4], 'LD.128 is ready once T1 has returned'
    t2 = token_at(trace, 8)
    assert (0, 9) in model.table and model.table[(0, 9)] == t2, 'r9 names T2'
    assert all(out['warp_ready'][0] == 0 for out in trace[9:20]), 'ADD r9 waits on T2'
    trace = run(model, {0: {'returns': [t2]}}, 6)
    assert first_ready(trace, 0, -1) == 4


def case_stray_return():
    model = Slice(sweep=0)
    run(model, {0: {'intake': ld(0, 9)}, 6: {'issue': 0}, 7: {'intake': op(0, [9])}}, 10)
    token = token_at(run(model, {}, 1), 0)
    trace = run(model, {0: {'returns': [token + 1]}, 2: {'returns': [token, token]}}, 8)
    assert [out['ret_error'] for out in trace] == [0, 0, 0, 1, 0, 1, 0, 0]
    assert model.ret_errors == 2
    assert first_ready(trace, 0, -1) == 6, 'only the real return wakes ADD'


def case_rules():
    model = Slice(sweep=0)
    script = {0: {'intake': ld(0, 9)}, 1: {'intake': op(0, [9])}, 2: {'intake': op(0, [1])},
              3: {'issue': 0}, 4: {'issue': 0}}
    trace = run(model, script, 10)
    assert model.rule_errors == 2, 'a third instruction, and an issue of a head that is not ready'
    assert trace[7]['alloc_token'] is not None and trace[8]['alloc_token'] is None


def case_eco_skip():
    # ECO revision. Seven draining tokens hold bank 1 with their clears while LD r9's allocation write
    # waits, and LD r9 returns at the earliest. Its clear waits for its write.
    model = Slice(sweep=0, eco=True)
    issued = deque()
    tokens = {}
    back = {15: [1, 2, 3, 4], 17: [5, 6, 7], 20: [0]}
    for cycle in range(60):
        intake = ld(cycle + 1, 1) if cycle < 7 else ld(0, 9) if cycle == 7 else None
        issue = cycle - 5 if 6 <= cycle <= 12 else 0 if cycle == 15 else None
        returns = [tokens[w] for w in back.get(cycle, [])]
        out = model.step(intake, issue, returns)
        if issue is not None:
            assert out['took_issue']
            issued.append(issue)
        if out['alloc_token'] is not None:
            tokens[issued.popleft()] = out['alloc_token']
        if cycle == 21:
            assert model.write and model.write[2] == tokens[0], 'LD r9 still waits for its write'
    assert (0, 9) not in model.table, 'r9 is left naming a token that has drained'
    trace = run(model, {0: {'intake': op(0, [9])}}, 8)
    assert first_ready(trace, 0, -1) == 6


def case_eco_hold():
    # ECO revision. LD r5's allocation write is held behind the bank-1 clears of seven draining tokens.
    # ADD r5 is offered in the cycle of LD r5's report, compares with LD r9, which does not write r5, and
    # reads the table while the write is still held, so it takes LD r5's token from the write register.
    model = Slice(sweep=0, eco=True)
    issued = deque()
    tokens = {}
    back = {15: [1, 2, 3, 4], 17: [5, 6, 7]}
    plan = {7: ld(0, 5), 8: ld(0, 9, tag='LD r9')}
    add = op(0, [5], tag='ADD r5')
    gives = {6: 1, 7: 2, 8: 3, 9: 4, 10: 5, 11: 6, 12: 7, 15: 0}
    reported = later = None
    for cycle in range(40):
        intake = ld(cycle + 1, 1) if cycle < 7 else plan.get(cycle)
        pins = model.outputs()
        if pins['issue_done'] == 0 and reported is None:
            reported = cycle
            intake = add
            assert model.write and model.write[2] == plan[7].token, 'LD r5 still waits for its write'
        returns = [tokens[w] for w in back.get(cycle, [])]
        issue = gives.get(cycle)
        if reported is not None and later is None and pins['alloc_ready']:
            issue = later = 0                             # LD r9 is the head once LD r5 is reported
        out = model.step(intake, issue, returns)
        assert intake is None or out['took_intake']
        if out['took_issue']:
            issued.append(issue)
        if out['alloc_token'] is not None:
            tokens.setdefault(issued.popleft(), out['alloc_token'])
    assert model.held_cycles >= 3, 'the write of LD r5 was held'
    assert plan[8].issued and model.rows[0][0].instr is add
    assert model.rows[0][0].bits == {plan[7].token}, 'ADD r5 waits on the token of LD r5'
    trace = run(model, {0: {'returns': [plan[7].token]}}, 6)
    assert first_ready(trace, 0, -1) == 4


def case_eco_order():
    # ECO revision. Seven tokens with clears in bank 1 return just before warps 4 to 7 issue LD r5 on
    # four cycles in a row. The first write is held, the issues behind it wait in the skid queue, and
    # their tokens and reports come in issue order, later than four cycles.
    model = Slice(sweep=0, eco=True)
    issued = deque()
    tokens = {}
    seen = []
    start = 30
    script = {}
    for w in range(1, 8):
        script.setdefault(w - 1, {})['intake'] = ld(w, 1)
        script.setdefault(w + 6, {})['issue'] = w
    for w in range(4, 8):
        script.setdefault(w + 10, {})['intake'] = ld(w, 5)
    gives = {start + k: w for k, w in enumerate((4, 5, 6, 7))}
    back = {start - 2: (1, 2, 3, 4), start - 1: (5, 6, 7)}
    issue_cycle = {}
    for cycle in range(start + 30):
        act = script.get(cycle, {})
        issue = act.get('issue', gives.get(cycle))
        returns = [tokens[w] for w in back.get(cycle, ())]
        out = model.step(act.get('intake'), issue, returns)
        if out['took_issue']:
            issued.append(issue)
            if cycle >= start:
                issue_cycle[issue] = cycle
        if out['alloc_token'] is not None:
            warp = issued.popleft()
            assert out['issue_done'] == warp, 'a token comes with its issue report'
            tokens[warp] = out['alloc_token']
            if cycle >= start:
                seen.append((warp, cycle))
        for w, c in issue_cycle.items():
            if c < cycle and w not in [x for x, _ in seen]:
                assert out['warp_ready'][w] == 0, f'warp {w} is held until its report'
    assert sorted(issue_cycle) == [4, 5, 6, 7], 'all four issues are taken'
    assert [w for w, _ in seen] == [4, 5, 6, 7], 'reports in issue order'
    delays = [c - issue_cycle[w] for w, c in seen]
    assert min(delays) >= 4 and max(delays) > 4, f'report delays {delays}'
    assert model.held_cycles > 0


def case_eco_backlog():
    # ECO revision. Eight returns in two cycles bring six or more tokens to drain, so alloc_ready falls,
    # and it rises again once two are left.
    model = Slice(sweep=0, eco=True)
    script = {w: {'intake': ld(w, 40)} for w in range(8)}
    for w in range(8):
        script.setdefault(w + 6, {})['issue'] = w
    trace = run(model, script, 20)
    tokens = [out['alloc_token'] for out in trace if out['alloc_token'] is not None]
    assert len(tokens) == 8
    trace = run(model, {0: {'returns': tokens[:4]}, 1: {'returns': tokens[4:]}}, 20)
    low = [c for c, out in enumerate(trace) if not out['alloc_ready']]
    assert low and low == list(range(low[0], low[-1] + 1)), 'alloc_ready falls once'
    assert not model.backlog and all(out['alloc_ready'] for out in trace[low[-1] + 1:])


# RANDOM TRAFFIC
# A scheduler that keeps the three rules drives every warp of one slice, and a memory system returns each
# token after a random latency. The model checks every row each cycle, and every issue must be reported
# once, in order, with a token for each long one.
def soak(eco, cycles, seed, tokens=16):
    rng = random.Random(seed)
    model = Slice(tokens=tokens, eco=eco, sweep=0)
    accepted = deque()
    memory = []
    reports = 0
    for cycle in range(cycles):
        pins = model.outputs()
        if pins['issue_done'] is not None:
            warp, long = accepted.popleft()
            assert pins['issue_done'] == warp, f'cycle {cycle}: report out of order'
            assert (pins['alloc_token'] is not None) == long, f'cycle {cycle}: token without its report'
            reports += 1
            if long:
                memory.append((cycle + rng.choice((1, 2, 3, 8, 30, 80)), pins['alloc_token']))
        else:
            assert pins['alloc_token'] is None, f'cycle {cycle}: token without a report'
        intake = issue = None
        warp = rng.randrange(WARPS)
        if rng.random() < 0.9 and model.in_tracker[warp] < 2:
            regs = [rng.randrange(64) for _ in range(3)]
            if rng.random() < 0.5:
                intake = ld(warp, regs[0], rng.randrange(3), srcs=regs[1:rng.randrange(1, 3)])
            else:
                intake = op(warp, regs[1:rng.randrange(1, 4)], regs[0] if rng.random() < 0.5 else None)
        ready = [w for w in range(WARPS) if pins['warp_ready'][w] and model.rows[w]]
        if ready and rng.random() < 0.8:
            issue = rng.choice(ready)
        due = [t for when, t in memory if when <= cycle][:4]
        memory = [(when, t) for when, t in memory if t not in due]
        out = model.step(intake, issue, due)
        if out['took_issue']:
            head = model.rows[issue][0].instr if model.rows[issue] else None
            accepted.append((issue, bool(head and head.long)))
    return reports, model.held_cycles


def selftest():
    case_latency()
    for gap in range(-4, 4):
        case_follows(gap)
    case_third()
    case_return_at_insertion()
    case_reuse()
    case_strip()
    case_stray_return()
    case_rules()
    case_eco_skip()
    case_eco_hold()
    case_eco_order()
    case_eco_backlog()
    print('sbref selftest: all directed cases pass')


def main():
    parser = argparse.ArgumentParser(description='Reference model of one gyrfalcon-sb slice')
    parser.add_argument('--selftest', action='store_true')
    parser.add_argument('--soak', type=int, metavar='CYCLES', help='random traffic for this many cycles')
    parser.add_argument('--eco', action='store_true', help='the ECO revision')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--broken', choices=('hold_term', 'mark_once'), action='append', default=[],
                        help='leave out an ECO rule')
    args = parser.parse_args()
    BROKEN.update(args.broken)
    if args.selftest:
        selftest()
        return 0
    if args.soak:
        reports, held = soak(args.eco, args.soak, args.seed)
        revision = 'ECO' if args.eco else 'base'
        print(f'sbref soak: {revision} revision, seed {args.seed}, {args.soak} cycles, {reports} issues reported, '
              f'{held} cycles with the allocation write held')
        return 0
    parser.print_help()
    return 0


if __name__ == '__main__':
    sys.exit(main())
