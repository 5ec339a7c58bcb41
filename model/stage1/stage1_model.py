#!/usr/bin/env python3
# Cycle model of stage 1: intake, skid buffer, slot choice, reserved slots, tag write buffer and commit queue.

import argparse
import sys
import time
from collections import deque, namedtuple

HIT_ISSUE_AGE = 2
VISIBLE_CYCLES = 6
AGE_CAP = 15
SOURCE_WAIT_LIMIT = 8
SOURCE_WAIT_CAP = 15
BANK_PLACES = 3
JOURNAL_NEAR = 2
JOURNAL_FULL = 6
JOURNAL_CAP = 7


class Rules:
    def __init__(self, proposed, ready_ahead=True, fresh_first=True, source_passed=True, source_wait=True,
                 late_priority=True, late_intake=True, room=True, steal_first=True):
        self.proposed = proposed
        self.tag_depth = 1
        self.ready_ahead = proposed and ready_ahead
        self.fresh_first = proposed and fresh_first
        self.source_passed = proposed and fresh_first and source_passed
        self.source_wait = proposed and source_wait
        self.late_priority = proposed and late_priority
        self.late_intake = proposed and late_intake
        self.room = proposed and room
        self.steal_first = proposed and steal_first
        self.starve = 40
        self.only = None


# An operation is (kind, unit, displaces, age, before).
# kind is 'L' (lookup) or 'W' (WRITE or UPDATE), unit is 'X' (the watched IU),
# 'O' (an IU of its own that meets nothing) or 'B' (an IU of its own in the
# watched merge bank, whose record write buffer is modelled), displaces says whether its
# stage 4 queues a tag write, age counts cycles since acceptance and before is
# the count of completions ahead of it that have not reached stage 1.
#
# reserved[3] is the reserved slot of this cycle and reserved[k] the one 3 - k
# cycles ahead. pipe[k] is the slot in stage k + 2 as (tag write, unit, writes
# bank B). entries counts the bank B buffer's entries, which drain one a cycle
# while the bank is not read. Every other bank has room. map_level stands for
# the journal places claimed less 121, capped: at JOURNAL_NEAR the room rule's
# term is set, and at JOURNAL_FULL a WRITE or UPDATE, which the model takes as
# an UPDATE for the journal, is refused. The environment moves it by -1 to +2
# a cycle, one UPDATE issued and one completion being the most it can grow.
# marked is port_first and room_hold the room rule's flag.
# installs holds the wait of each fill with data, oldest first, and replays
# holds (kind, unit, displaces, wait) for each released waiter in the order the
# match table offers them. Completions are (unit, age), where age 1 is the
# cycle in the completion port register. accepted holds cpl_accepted of the
# last three cycles.
State = namedtuple('State', [
    'op_ready', 'port', 'skid', 'reserved', 'pipe', 'tag_buffer', 'installs', 'replays',
    'completion_port', 'journal', 'reading', 'queue', 'commit_waited', 'recent_x',
    'installs_left', 'replays_left', 'stalls_left', 'passed', 'source_wait', 'accepted',
    'entries', 'map_level', 'marked', 'room_hold'])

Inputs = namedtuple('Inputs', ['offered', 'completion', 'install', 'replay', 'stall', 'map_step'])
Inputs.__new__.__defaults__ = (0,)


def initial_state(installs=0, replays=0, stalls=0):
    return State(True, None, (), (False, False, False, False), (None, None, None), 0, (), (),
                 None, (), None, (), False, (False, False, False), installs, replays, stalls, False, 0,
                 (False, False, False), 0, 0, False, False)


def cap(value):
    return min(value, AGE_CAP)


def step(state, inputs, rules, report, trace=None):
    s = state
    offered, completion, install_arrives, replay_arrives, stall, map_step = inputs

    installs = s.installs
    installs_left = s.installs_left
    if install_arrives:
        installs = installs + (0,)
        installs_left -= 1
    replays = s.replays
    replays_left = s.replays_left
    if replay_arrives is not None:
        replays = replays + (replay_arrives + (0,),)
        replays_left -= 1
    stalls_left = s.stalls_left - (1 if stall else 0)

    install_valid = len(installs) != 0
    replay = replays[0] if replays else None
    replay_valid = replay is not None
    skid = s.skid
    port = s.port
    reserved = s.reserved

    # Candidate
    delayed = len(skid) != 0
    candidate = skid[0] if delayed else port
    candidate_valid = candidate is not None

    bubble = reserved[3]
    pending = s.tag_buffer != 0
    bubble_open = (not bubble) or (not pending)

    # Commit queue head
    queue = s.queue
    commit_valid = len(queue) != 0
    commit_unit = queue[0][0] if commit_valid else None
    commit_hold = False
    for entry in skid:
        if entry[4] == 0 and entry[0] == 'L' and entry[1] == 'X' and commit_unit == 'X':
            commit_hold = True
    # Bank B buffer and journal room
    places = s.entries + sum(1 for slot in s.pipe if slot is not None and slot[2])
    bank_full = places >= BANK_PLACES
    journal_full = s.map_level >= JOURNAL_FULL

    def room(kind, unit):
        return kind != 'W' or not ((unit == 'B' and bank_full) or journal_full)

    commit_wants = commit_valid and not commit_hold and not stall
    commit_issuable = commit_wants and not (commit_unit == 'B' and bank_full)
    commit_steal = commit_wants and commit_unit == 'B' and bank_full and s.entries != 0

    def allowed(kind):
        return (not bubble) or (bubble_open and kind != 'W')

    # A commit short of bank room keeps its bank unread (the steal), except
    # against an operation that goes first
    near_reserved = reserved[2] or reserved[1]
    marked = rules.room and s.marked and not delayed and port is not None
    claims_first = delayed or (rules.fresh_first and (near_reserved or marked))
    steal_blocks = commit_steal and candidate_valid and candidate[1] == 'B' and not (rules.steal_first and claims_first)
    new_allowed = (candidate_valid and allowed(candidate[0]) and room(candidate[0], candidate[1]) and
                   not steal_blocks)
    replay_allowed = (replay_valid and allowed(replay[0]) and room(replay[0], replay[1]) and
                      not (commit_steal and replay[1] == 'B'))
    install_allowed = install_valid and not bubble

    same_unit_commit = (commit_issuable and s.commit_waited and candidate_valid and
                        candidate[1] == 'X' and commit_unit == 'X' and not rules.late_priority)
    fresh = rules.fresh_first and not delayed and (near_reserved or marked) and new_allowed
    first = new_allowed and (delayed or fresh) and not same_unit_commit

    select_commit = commit_issuable and not first
    select_install = (not select_commit) and (not first) and install_allowed
    select_replay = (not select_commit) and (not first) and (not install_allowed) and replay_valid

    issue_commit = select_commit
    issue_install = select_install
    issue_replay = select_replay and replay_allowed
    issue_new = new_allowed and (first or ((not select_commit) and (not install_allowed) and not replay_valid))

    # Stage 1 effects
    must_wait = issue_new and candidate[1] == 'X' and any(s.recent_x)
    read_tags = issue_install or issue_replay or issue_new
    drain = pending and not read_tags

    if issue_new and candidate[0] == 'L' and not must_wait:
        report['hits'] += 1
        age = candidate[3]
        report['hit_age_max'] = max(report['hit_age_max'], age)
        if age > HIT_ISSUE_AGE:
            report['late_hits'] += 1
            if not report['lenient']:
                return None, 'hit responds %d cycles after acceptance' % (age + 3)
        if candidate[1] == 'X':
            for unit, completion_age in completions_in_flight(s):
                if unit == 'X' and completion_age - age >= VISIBLE_CYCLES:
                    return None, 'lookup accepted %d cycles after a completion passes its commit' % (completion_age - age)

    if issue_commit:
        unit, completion_age = queue[0]
        report['commits'] += 1
        report['commit_age_max'] = max(report['commit_age_max'], completion_age)
        if unit == 'X':
            for entry in ([port] if port is not None else []) + list(skid):
                if entry[0] == 'L' and entry[1] == 'X' and entry[3] > completion_age:
                    return None, 'commit passes a lookup accepted before its completion'

    if issue_install:
        report['installs'] += 1
        report['install_wait_max'] = max(report['install_wait_max'], installs[0])
    if issue_replay:
        report['replays'] += 1
        report['replay_wait_max'] = max(report['replay_wait_max'], replay[3])

    reserve = issue_install or (issue_replay and replay[0] == 'W') or (issue_new and candidate[0] == 'W' and not must_wait)
    if issue_install:
        tag_write = True
    elif issue_replay:
        tag_write = replay[0] == 'W' and replay[2]
    elif issue_new:
        tag_write = candidate[0] == 'W' and candidate[2] and not must_wait
    else:
        tag_write = False
    continues = issue_commit or issue_install or issue_replay or (issue_new and not must_wait)
    writes_bank = ((issue_commit and commit_unit == 'B') or
                   (issue_new and candidate[0] == 'W' and candidate[1] == 'B' and not must_wait) or
                   (issue_replay and replay[0] == 'W' and replay[1] == 'B'))
    slot = (tag_write, 'X' if (issue_new and candidate[1] == 'X') else 'O', writes_bank) if continues else None

    # Bank B buffer: the slot leaving stage 4 enters it, and one entry drains
    # in a cycle in which stage 1 does not read the bank
    read_bank = ((issue_commit and commit_unit == 'B') or (issue_new and candidate[1] == 'B') or
                 (issue_replay and replay[1] == 'B'))
    next_entries = s.entries
    if s.entries != 0 and not read_bank:
        next_entries -= 1
    if s.pipe[2] is not None and s.pipe[2][2]:
        next_entries += 1
    if next_entries > BANK_PLACES:
        return None, 'bank buffer overflows'
    next_map_level = max(0, min(JOURNAL_CAP, s.map_level + map_step))

    # Tag write buffer, which stage 4 enters at the end of the cycle
    next_buffer = s.tag_buffer - (1 if drain else 0)
    if s.pipe[2] is not None and s.pipe[2][0]:
        next_buffer += 1
    if next_buffer > rules.tag_depth:
        return None, 'tag write buffer overflows'
    report['tag_buffer_max'] = max(report['tag_buffer_max'], next_buffer)
    next_pipe = (slot, s.pipe[0], s.pipe[1])
    next_reserved = (reserve, reserved[0], reserved[1], reserved[2])
    next_recent_x = (issue_new and candidate[1] == 'X', s.recent_x[0], s.recent_x[1])

    # Completion journal and commit queue
    take = 1 if issue_commit else 0
    journal = s.journal
    reading = s.reading
    journal_count = len(journal)
    queue_count = len(queue)
    waiting = len(journal) + (1 if reading is not None else 0) + len(queue)
    completion_read = journal_count != 0 and (queue_count - take + (1 if reading is not None else 0)) <= 1
    bypass = s.completion_port is not None and journal_count == 0 and reading is None and queue_count != 2
    write = s.completion_port is not None and not bypass
    commit_coming = (completion_read or bypass or (queue_count == 2 and not take) or
                     (queue_count == 1 and reading is not None and not take))

    next_queue = list(queue[take:])
    if reading is not None:
        next_queue.append(reading)
    if bypass:
        next_queue.append(s.completion_port)
    next_reading = journal[0] if completion_read else None
    next_journal = list(journal[1:] if completion_read else journal)
    if write:
        next_journal.append(s.completion_port)
    port_before = waiting - (1 if (take and waiting != 0) else 0)

    # Intake
    pop = issue_new and delayed
    push = port is not None and not (issue_new and not delayed)
    next_skid = []
    for entry in skid[1:] if pop else skid:
        before = entry[4] - 1 if (take and entry[4] != 0) else entry[4]
        next_skid.append(entry[:4] + (before,))
    if push:
        next_skid.append(port[:4] + (port_before,))
    if len(next_skid) > 2:
        return None, 'skid buffer overflows'
    ready_next = (len(next_skid) + (1 if s.op_ready else 0)) <= 1 and not commit_coming
    low = []

    # Rule 1, the slot after next is reserved
    if rules.ready_ahead and reserved[1]:
        ready_next = False
        low.append('reserved')

    # Rule 3, an install or replay passed by a fresh operation
    source_passed = fresh and issue_new and (install_allowed or replay_valid)
    source_left = (install_valid and not issue_install) or (replay_valid and not issue_replay)
    next_passed = (s.passed or source_passed) and source_left and rules.source_passed
    if next_passed:
        ready_next = False
        low.append('passed')

    # Rule 3b, installs or replays that have waited 8 cycles in a row
    next_source_wait = 0
    if rules.source_wait and source_left:
        next_source_wait = min(s.source_wait + 1, SOURCE_WAIT_CAP)
    if next_source_wait >= SOURCE_WAIT_LIMIT:
        ready_next = False
        low.append('wait')

    # Rule 4, intake half: a completion taken five or more cycles ago is still
    # short of stage 1. The term is built from counts, and the ages check it.
    next_accepted = (False, False, False)
    if rules.late_intake:
        cpl_accepted = 1 if s.completion_port is not None else 0
        recent = cpl_accepted + sum(1 for bit in s.accepted if bit)
        if take:
            completion_late = waiting + cpl_accepted > recent + 1
        else:
            completion_late = waiting + cpl_accepted > recent
        oldest_late = any(entry[1] >= VISIBLE_CYCLES - 1
                          for entry in next_journal + next_queue + ([next_reading] if next_reading else []))
        if completion_late != oldest_late:
            return None, 'late-completion count says %s, completion ages say %s' % (completion_late, oldest_late)
        if completion_late:
            ready_next = False
            low.append('late')
            report['late_closes'] += 1
        next_accepted = (cpl_accepted == 1, s.accepted[0], s.accepted[1])

    # Rule 5, the load of a WRITE or UPDATE taken in this cycle
    next_marked = False
    next_room_hold = False
    if rules.room:
        room_short = False
        if s.op_ready and offered is not None and offered[0] == 'W':
            load = 0
            if offered[1] == 'B':
                load = places
                if any(entry[0] == 'W' and entry[1] == 'B' for entry in ([port] if port is not None else []) + list(skid)):
                    load += 1
                if (commit_valid and commit_unit == 'B') or (replay_valid and replay[0] == 'W' and replay[1] == 'B'):
                    load += 1
            room_short = load >= 3 or s.map_level >= JOURNAL_NEAR
            next_marked = load == 2
        next_room_hold = room_short or (s.room_hold and len(next_skid) != 0)
        if next_room_hold:
            ready_next = False
            low.append('room')

    next_port = None
    if s.op_ready and offered is not None:
        kind, unit, displaces = offered
        next_port = (kind, unit, displaces, 0, 0)

    def older(entry):
        if entry[0] == 'L':
            return entry[:3] + (cap(entry[3] + 1), entry[4])
        return entry[:3] + (0, entry[4])

    next_skid = tuple(older(entry) for entry in next_skid)
    if next_port is not None:
        next_port = older(next_port)

    # Only the source offered to stage 1 counts its wait. One queued behind it
    # starts counting when it is offered.
    next_installs = list(installs[1:] if issue_install else installs)
    if next_installs and not issue_install:
        next_installs[0] += 1
        if next_installs[0] > rules.starve:
            return None, 'install waits more than %d cycles' % rules.starve
    next_replays = list(replays[1:] if issue_replay else replays)
    if next_replays and not issue_replay:
        entry = next_replays[0]
        next_replays[0] = entry[:3] + (entry[3] + 1,)
        if entry[3] + 1 > rules.starve:
            return None, 'replay waits more than %d cycles' % rules.starve

    def aged(entry):
        return (entry[0], cap(entry[1] + 1))

    next_completion_port = (completion, 1) if completion is not None else None
    next_journal = tuple(aged(entry) for entry in next_journal)
    next_reading = aged(next_reading) if next_reading is not None else None
    next_queue = tuple(aged(entry) for entry in next_queue)
    for entry in next_queue:
        if entry[1] >= AGE_CAP:
            return None, 'commit waits %d cycles' % AGE_CAP

    if trace is not None:
        if issue_commit:
            source = 'commit'
        elif issue_install:
            source = 'install'
        elif issue_replay:
            source = 'replay'
        elif issue_new:
            source = 'new'
        else:
            source = '-'
        trace.append({'op_ready': s.op_ready, 'issue': source, 'bubble': bubble, 'delayed': delayed,
                      'candidate_age': candidate[3] if issue_new else None, 'low': low})

    commit_waited = commit_valid and not issue_commit and not rules.late_priority
    next_state = State(ready_next, next_port, next_skid, next_reserved, next_pipe, next_buffer, tuple(next_installs),
                       tuple(next_replays), next_completion_port, next_journal, next_reading, next_queue,
                       commit_waited, next_recent_x, installs_left, replays_left, stalls_left, next_passed,
                       next_source_wait, next_accepted, next_entries, next_map_level, next_marked, next_room_hold)
    return next_state, None


def completions_in_flight(state):
    entries = list(state.journal) + list(state.queue)
    if state.completion_port is not None:
        entries.append(state.completion_port)
    if state.reading is not None:
        entries.append(state.reading)
    return entries


def input_choices(state, config):
    ops = [None]
    if state.op_ready:
        ops = list(config.ops) if config.always_offer else [None] + list(config.ops)
    completions = [None]
    if len(completions_in_flight(state)) < config.completions:
        completions += config.completion_units
    installs = [False]
    if state.installs_left > 0 and len(state.installs) < config.install_depth:
        installs.append(True)
    replays = [None]
    if state.replays_left > 0 and len(state.replays) < config.replay_depth:
        replays += config.replay_kinds
    stalls = [False]
    if state.stalls_left > 0 and len(state.queue) != 0:
        stalls.append(True)
    map_steps = [-1, 0, 1, 2] if config.journal else [0]
    for op in ops:
        for completion in completions:
            for install in installs:
                for replay in replays:
                    for stall in stalls:
                        for map_step in map_steps:
                            yield Inputs(op, completion, install, replay, stall, map_step)


def new_report():
    return {'lenient': False, 'late_hits': 0, 'hits': 0, 'hit_age_max': 0, 'commits': 0, 'commit_age_max': 0,
            'installs': 0, 'replays': 0, 'install_wait_max': 0, 'replay_wait_max': 0, 'tag_buffer_max': 0,
            'late_closes': 0}


def search(rules, config):
    report = new_report()
    start = initial_state(config.installs, config.replays, config.stalls)
    parent = {start: None}
    frontier = deque([(start, 0)])
    depth_reached = 0
    while frontier:
        state, depth = frontier.popleft()
        depth_reached = max(depth_reached, depth)
        if config.depth and depth >= config.depth:
            continue
        for inputs in input_choices(state, config):
            next_state, error = step(state, inputs, rules, report)
            if error is not None:
                trace = [inputs]
                node = state
                while parent[node] is not None:
                    node, taken = parent[node]
                    trace.append(taken)
                trace.reverse()
                return report, len(parent), depth_reached, error, trace
            if next_state not in parent:
                parent[next_state] = (state, inputs)
                frontier.append((next_state, depth + 1))
    return report, len(parent), depth_reached, None, None


def describe(inputs):
    words = []
    if inputs.offered is not None:
        kind, unit, displaces = inputs.offered
        name = {'L': 'lookup', 'W': 'displacing write' if displaces else 'write'}[kind]
        words.append('%s of %s offered' % (name, unit if unit != 'B' else 'an IU in bank B'))
    if inputs.completion is not None:
        words.append('completion of %s' % inputs.completion)
    if inputs.install:
        words.append('install ready')
    if inputs.replay is not None:
        kind, unit, displaces = inputs.replay
        words.append('replay of a %s%s' % ({'L': 'lookup', 'W': 'displacing write' if displaces else 'write'}[kind],
                                            ' in bank B' if unit == 'B' else ''))
    if inputs.stall:
        words.append('commit stalled')
    if inputs.map_step:
        words.append('map writes claimed %+d' % inputs.map_step)
    return ', '.join(words) if words else 'nothing'


# The interface gives each fill install up to three intake cycles.
INSTALL_CYCLES = 3


# Throughput: the front end offers the next operation of a periodic pattern in
# every cycle, and the back end a completion every few cycles. Fill data
# arrives every few cycles, up to the four fills.
def rate(rules, pattern, completion_period, cycles, warm, install_period=0):
    report = new_report()
    report['lenient'] = True
    rules_starve = rules.starve
    rules.starve = cycles
    state = initial_state(installs=cycles)
    index = 0
    accepted = {'L': 0, 'W': 0}
    commits_before = 0
    installs_before = 0
    accepted_before = None
    try:
        for cycle in range(cycles):
            if cycle == warm:
                accepted_before = dict(accepted)
                commits_before = report['commits']
                installs_before = report['installs']
            op = pattern[index % len(pattern)]
            completion = 'O' if completion_period and cycle % completion_period == 0 else None
            if completion is not None and len(completions_in_flight(state)) >= 3:
                completion = None
            install = bool(install_period) and cycle % install_period == 0 and len(state.installs) < 4
            if state.op_ready:
                index += 1
                accepted[op[0]] += 1
            state, error = step(state, Inputs(op, completion, install, None, False), rules, report)
            if error is not None:
                return None, error
    finally:
        rules.starve = rules_starve
    lookups = accepted['L'] - accepted_before['L']
    writes = accepted['W'] - accepted_before['W']
    commits = report['commits'] - commits_before
    installs = report['installs'] - installs_before
    work = lookups + 2 * writes + commits + INSTALL_CYCLES * installs
    return (cycles - warm, work, lookups, writes, commits, installs, report['late_hits'],
            report['hit_age_max'] + 3), None


class Config:
    def __init__(self, name, ops, completions=0, completion_units=(), installs=0, replays=0, depth=0,
                 install_depth=1, replay_depth=1, stalls=0, always_offer=False, replay_kinds=None, journal=False,
                 room=False):
        self.name = name
        self.ops = ops
        self.completions = completions
        self.completion_units = list(completion_units)
        self.installs = installs
        self.replays = replays
        self.depth = depth
        self.install_depth = install_depth
        self.replay_depth = replay_depth
        self.stalls = stalls
        self.always_offer = always_offer
        self.replay_kinds = replay_kinds or [('L', 'O', False), ('W', 'O', False), ('W', 'O', True)]
        self.journal = journal
        self.room = room


ALL_OPS = [('L', 'X', False), ('L', 'O', False), ('W', 'X', False), ('W', 'O', False), ('W', 'X', True), ('W', 'O', True)]
OTHER_OPS = [('L', 'O', False), ('W', 'O', False), ('W', 'O', True)]
LOOKUP = [('L', 'O', False)]
BANK_OPS = [('L', 'O', False), ('L', 'B', False), ('W', 'B', False), ('W', 'B', True)]

# installs and replays give the number that may arrive in one sequence, and
# stalls the number of cycles in which the commit queue head may not issue
CONFIGS = [
    Config('lookups and displacing writes', [('L', 'O', False), ('W', 'O', True)]),
    Config('lookups and fill installs', LOOKUP, installs=2),
    Config('operations and completions', ALL_OPS, completions=2, completion_units=['X', 'O']),
    Config('operations, installs and replays', OTHER_OPS, installs=4, replays=2),
    Config('operations, completions, installs and replays', [('L', 'O', False), ('W', 'O', True), ('L', 'X', False)],
           completions=1, completion_units=['X'], installs=1, replays=1),
    Config('lookups every cycle, 2 completions, 1 install', LOOKUP, completions=2, completion_units=['O'],
           installs=1, always_offer=True),
    Config('lookups every cycle, 2 completions, 1 replay', LOOKUP, completions=2, completion_units=['O'],
           replays=1, always_offer=True),
    Config('lookups every cycle, 2 completions, 2 installs, 2 replays', LOOKUP, completions=2,
           completion_units=['O'], installs=2, replays=2, install_depth=2, replay_depth=2, always_offer=True,
           replay_kinds=[('L', 'O', False), ('W', 'O', True)]),
    Config('lookups of X and O, 1 completion, commit stalls', [('L', 'X', False), ('L', 'O', False)], completions=1,
           completion_units=['X'], stalls=6),
    Config('operations, 2 completions, commit stalls', [('L', 'X', False), ('L', 'O', False), ('W', 'O', True)],
           completions=2, completion_units=['X', 'O'], stalls=4),
    Config('lookups, 1 completion, commit stalls, install and replay', [('L', 'X', False), ('L', 'O', False)],
           completions=1, completion_units=['X'], stalls=3, installs=1, replays=1),
    Config('lookups every cycle, 2 completions, 4 installs, 1 replay', LOOKUP, completions=2,
           completion_units=['O'], installs=4, replays=1, install_depth=4, always_offer=True,
           replay_kinds=[('L', 'O', False)]),
    Config('room: operations of bank B and other banks, 2 completions of bank B', BANK_OPS, completions=2,
           completion_units=['B'], room=True),
    Config('room: operations of bank B, 1 completion, replays of bank B', BANK_OPS, completions=1,
           completion_units=['B', 'O'], replays=2, replay_kinds=[('W', 'B', False), ('L', 'B', False)], room=True),
    Config('room: lookups and writes, journal filling', [('L', 'O', False), ('W', 'O', False)], journal=True,
           room=True),
    Config('room: lookups and writes of bank B, journal filling, 1 completion', [('L', 'O', False), ('W', 'B', False)],
           completions=1, completion_units=['B'], journal=True, room=True),
]
ROOM_SEARCHES = [config.name for config in CONFIGS if config.room]

PATTERNS = [
    ('W',), ('Wd',), ('L', 'W'), ('L', 'Wd'), ('W', 'W', 'L'), ('Wd', 'Wd', 'L'), ('Wd', 'L', 'L'),
    ('W', 'L', 'L', 'L'), ('Wd', 'Wd', 'L', 'L'), ('W', 'Wd', 'L', 'W', 'L'), ('Wd', 'L', 'Wd', 'L', 'L', 'L'),
    ('L',), ('Wb',), ('L', 'Wb'), ('Lb', 'Wb'), ('Lb', 'Wb', 'Lb', 'W'),
]
INSTALL_PERIODS = (0, 50, 20)


def pattern_ops(pattern):
    table = {'L': ('L', 'O', False), 'W': ('W', 'O', False), 'Wd': ('W', 'O', True), 'Lb': ('L', 'B', False),
             'Wb': ('W', 'B', False)}
    return [table[name] for name in pattern]


# The cases of the testbench's hit_bound test: hits offered in every cycle,
# with displacing writes or installs in consecutive stage-1 cycles.
DIRECTED = [
    ('one displacing write', [('W', 'O', True)], 0),
    ('two displacing writes', [('W', 'O', True), ('W', 'O', True)], 0),
    ('two installs', [], 2),
]


def directed(rules, writes, installs):
    report = new_report()
    report['lenient'] = True
    state = initial_state(installs, 0)
    queue = list(writes)
    for cycle in range(40):
        op = ('L', 'O', False)
        if cycle >= 4 and queue:
            op = queue[0]
        if state.op_ready and cycle >= 4 and queue:
            queue.pop(0)
        install = installs > 0 and cycle in (8, 9) and state.installs_left > 0
        state, error = step(state, Inputs(op, None, install, None, False), rules, report)
        if error is not None:
            return None, error
    return report['hit_age_max'] + 3, None


# Replay of a recorded stream. Each line of the stimulus gives a cycle and
# what arrived in it: 'L', 'W' or 'Wd' for an operation offered at the port,
# 'install' for fill data, 'replay' for a released lookup and 'completion' for
# a completion at the port.
def replay_stimulus(rules, path, out):
    events = {}
    last = 0
    with open(path) as stimulus:
        for number, line in enumerate(stimulus, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            try:
                cycle = int(words[0])
            except ValueError:
                raise SystemExit('%s:%d: no cycle number' % (path, number))
            for word in words[1:]:
                if word not in ('L', 'W', 'Wd', 'install', 'replay', 'completion'):
                    raise SystemExit('%s:%d: unknown event %s' % (path, number, word))
            events.setdefault(cycle, []).extend(words[1:])
            last = max(last, cycle)
    if not events:
        raise SystemExit('%s: no events' % path)
    report = new_report()
    report['lenient'] = True
    first = min(events)
    arrivals = [word for words in events.values() for word in words]
    state = initial_state(installs=arrivals.count('install'), replays=arrivals.count('replay'))
    table = {'L': ('L', 'O', False), 'W': ('W', 'O', False), 'Wd': ('W', 'O', True)}
    for cycle in range(first, last + 12):
        words = events.get(cycle, [])
        op = None
        for word in words:
            if word in table:
                op = table[word]
        trace = []
        inputs = Inputs(op, 'O' if 'completion' in words else None, 'install' in words,
                        ('L', 'O', False) if 'replay' in words else None, False)
        state, error = step(state, inputs, rules, report, trace)
        if error is not None:
            raise SystemExit('cycle %d: %s' % (cycle, error))
        entry = trace[0]
        out.write('cycle %d op_ready %d issue %s reserved %d%s\n' % (
            cycle, entry['op_ready'], entry['issue'], entry['bubble'],
            ' age %d' % entry['candidate_age'] if entry['candidate_age'] is not None else ''))
    return 0


def run(rules, label, out):
    failed = False
    late_hit_found = False
    out.write('%s rules\n' % label)
    for name, writes, installs in DIRECTED:
        if rules.only:
            break
        worst, error = directed(rules, writes, installs)
        if error is not None:
            failed = True
            out.write('  case %s: FAIL: %s\n' % (name, error))
        else:
            if worst > HIT_ISSUE_AGE + 3:
                failed = True
                late_hit_found = True
            out.write('  case %s among hits in every cycle: worst hit %d cycles\n' % (name, worst))
    for config in CONFIGS:
        if rules.only and config.name not in rules.only:
            continue
        started = time.time()
        report, states, depth, error, trace = search(rules, config)
        elapsed = time.time() - started
        result = 'pass' if error is None else 'FAIL: ' + error
        if error is not None and error.startswith('hit responds'):
            late_hit_found = True
        out.write('  search, %s: %s, %d states, depth %d, %.1f s\n' % (config.name, result, states, depth, elapsed))
        out.write('    worst: hit issue %d cycles after acceptance (response after %d), commit %d cycles after '
                  'its completion, install wait %d, replay wait %d, tag writes queued %d, late-completion '
                  'closes %d\n' %
                  (report['hit_age_max'], report['hit_age_max'] + 3, report['commit_age_max'],
                   report['install_wait_max'], report['replay_wait_max'], report['tag_buffer_max'],
                   report['late_closes']))
        if error is not None:
            failed = True
            out.write('    shortest failing sequence, one line per cycle from reset:\n')
            for cycle, inputs in enumerate(trace):
                out.write('      %2d: %s\n' % (cycle, describe(inputs)))
    if rules.only:
        return failed, late_hit_found
    for install_period in INSTALL_PERIODS:
        for pattern in PATTERNS:
            for period in (0, 8, 5):
                figures, error = rate(rules, pattern_ops(pattern), period, 4000, 1000, install_period)
                name = '%s, completion every %s, install every %s' % ('-'.join(pattern), period or 'never',
                                                                     install_period or 'never')
                if error is not None:
                    failed = True
                    out.write('  rate %s: FAIL: %s\n' % (name, error))
                    continue
                cycles, work, lookups, writes, commits, installs, late, worst = figures
                short = cycles - work
                verdict = 'rate met' if short <= 0 else 'rate SHORT by %d' % short
                if late:
                    verdict += ', %d hits late (worst %d cycles)' % (late, worst)
                if short > 0 or late:
                    failed = True
                out.write('  rate %-14s completion every %-5s install every %-5s: %4d lookups, %4d writes, '
                          '%3d commits, %3d installs in %d cycles, work %d, %s\n' %
                          ('-'.join(pattern), period or 'never', install_period or 'never', lookups, writes,
                           commits, installs, cycles, work, verdict))
    return failed, late_hit_found


# Rule 3 is not needed for any bound once the 8-cycle hold counts while any
# install or replay waits. It shortens their waits, so it is judged on one
# search with a tighter wait bound, which the full rules meet.
PASSED_SEARCH = 'operations, installs and replays'
PASSED_STARVE = 16

ABLATIONS = [
    ('--no-ready-ahead', {'ready_ahead': False}, None, None),
    ('--no-fresh-first', {'fresh_first': False}, None, None),
    ('--no-source-passed', {'source_passed': False}, PASSED_SEARCH, PASSED_STARVE),
    ('--no-source-wait', {'source_wait': False}, None, None),
    ('--no-late-commit', {'late_priority': False, 'late_intake': False}, None, None),
    ('--no-late-intake', {'late_intake': False}, None, None),
    ('--no-room', {'room': False}, None, None),
    ('--no-steal-first', {'steal_first': False}, None, None),
]


# Each rule taken out alone must make a search fail, else no search needs it
def ablations(names, starve, out):
    missed = []
    for flag, settings, only, bound in ABLATIONS:
        if names and flag not in names:
            continue
        configs = [config for config in CONFIGS if only is None or config.name == only]
        if bound is not None:
            rules = Rules(True)
            rules.starve = bound
            for config in configs:
                report, states, depth, error, trace = search(rules, config)
                if error is not None:
                    out.write('  %s: the full rules fail %s with waits bounded at %d: %s\n' %
                              (flag, config.name, bound, error))
                    missed.append(flag)
                    configs = []
        rules = Rules(True, **settings)
        rules.starve = starve if bound is None else bound
        started = time.time()
        found = None
        for config in configs:
            report, states, depth, error, trace = search(rules, config)
            if error is not None:
                found = '%s: %s after %d cycles, %d states' % (config.name, error, len(trace), states)
                break
        elapsed = time.time() - started
        if found:
            out.write('  %s fails the search %s (%.1f s)\n' % (flag, found, elapsed))
        else:
            out.write('  %s: every search passes (%.1f s), so no search needs the rule\n' % (flag, elapsed))
            if flag not in missed:
                missed.append(flag)
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rules', choices=['current', 'proposed', 'both'], default='both')
    parser.add_argument('--starve', type=int, default=40)
    parser.add_argument('--only', action='append', help='run only the search of this name')
    parser.add_argument('--ablations', nargs='*', metavar='RULE',
                        help='check that each rule taken out (all, or those named without the leading dashes, '
                             'such as no-late-intake) fails a search')
    parser.add_argument('--stimulus', help='run the rules on a recorded stream and print one line per cycle')
    for flag, settings, only, bound in ABLATIONS:
        parser.add_argument(flag, action='store_true')
    args = parser.parse_args()

    if args.ablations is not None:
        names = ['--' + name for name in args.ablations]
        unknown = [name for name in names if name not in [entry[0] for entry in ABLATIONS]]
        if unknown:
            parser.error('unknown rule %s' % ', '.join(unknown))
        print('Ablations of the rules as built')
        missed = ablations(names, args.starve, sys.stdout)
        print('RESULT %s' % ('PASS: every rule taken out fails a search' if not missed else
                             'FAIL: no search fails without %s' % ', '.join(missed)))
        return 1 if missed else 0

    settings = {}
    for flag, values, only, bound in ABLATIONS:
        if getattr(args, flag[2:].replace('-', '_')):
            settings.update(values)

    if args.stimulus:
        rules = Rules(args.rules != 'current', **settings)
        return replay_stimulus(rules, args.stimulus, sys.stdout)

    current = None
    proposed = None
    if args.rules in ('current', 'both'):
        rules = Rules(False)
        rules.starve = args.starve
        rules.only = args.only
        current = run(rules, 'Former', sys.stdout)
    if args.rules in ('proposed', 'both'):
        rules = Rules(True, **settings)
        rules.starve = args.starve
        rules.only = args.only
        proposed = run(rules, 'Built', sys.stdout)
    if args.rules == 'both':
        # The room searches again, with rule 5 taken out, must find a late hit
        rules = Rules(True, room=False)
        rules.starve = args.starve
        rules.only = [name for name in ROOM_SEARCHES if not args.only or name in args.only]
        without_room = run(rules, 'Without rule 5, built', sys.stdout) if rules.only else (True, True)
        ok = current[1] and not proposed[0] and without_room[1]
        print('RESULT %s: former rules %s, rules as built %s, without rule 5 %s' % (
            'PASS' if ok else 'FAIL', 'give a 6-cycle hit' if current[1] else 'give no 6-cycle hit',
            'fail' if proposed[0] else 'pass',
            'a room search gives a 6-cycle hit' if without_room[1] else 'no room search gives a 6-cycle hit'))
        return 0 if ok else 1
    failed = current[0] if args.rules == 'current' else proposed[0]
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
