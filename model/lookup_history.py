#!/usr/bin/env python3
"""Cycle model of lookups that wait behind an operation of their IU, with and without the lookup history."""

import argparse
import sys
import time
from collections import deque

LOOKUP, WRITE, UPDATE = "L", "W", "U"
X, Y, F = "X", "Y", "F"
FREE, INFLIGHT, COMMITTED = 0, 1, 2
PIPE, FILL, SLOT, READY = "pipe", "fill", "slot", "ready"
TABLE_DEPTH = 6
HISTORY_DEPTH = 4
WINDOW = 6


class Fault(Exception):
    pass


def replace(tup, index, value):
    return tup[:index] + (value,) + tup[index + 1:]


def lowest(candidates):
    return min(candidates) if candidates else None


class Model:
    def __init__(self, rules, ops, foreign, depth=HISTORY_DEPTH, reserve=True, unfill=True):
        self.proposed = rules == "proposed"
        self.reserve = reserve
        self.unfill = unfill
        self.op_budget = ops
        self.foreign_budget = foreign
        self.depth = depth
        self.collect = None

    # State layout
    # Every field is immutable, so a shallow copy of the dict is a new state.
    def initial(self):
        return {
            "op_ready": True, "port": None, "skid": (), "skid_before": (),
            "ops_left": self.op_budget, "foreign_left": self.foreign_budget, "op_serial": 0,
            "cpl_port": None, "journal": (), "cpl_reading": None, "candidates": (),
            "waiting": 0, "commit_waited": False,
            "s2": None, "s3": None, "s4": None, "reserved": (False, False, False, False),
            "table": (), "free_slot": 0, "pick": None, "replay": None,
            # record of slot 0, shared by X and Y
            "record": (INFLIGHT, X, 1, 100), "bitmap": (0x1, 0x0),
            "present": ((X, True), (Y, True)), "fills": (),
            # back end: (iu, seq, new address, cycles until it may complete)
            "backend": ((X, 1, 101, 0),), "next_address": 200,
            "history": tuple(None for _ in range(self.depth)),
            # checking
            "cpl_info": (), "recent": (), "logs": ((X, ()), (Y, ())),
            "last_version": ((X, 0), (Y, 0)), "last_answer": ((X, -1), (Y, -1)),
        }

    @staticmethod
    def key(state):
        return tuple(state[name] for name in sorted(state))

    # Environment choices in one cycle
    def choices(self, state):
        offers = [None]
        if state["ops_left"] > 0 and state["op_ready"]:
            offers += [(kind, iu) for iu in (X, Y) for kind in (LOOKUP, WRITE, UPDATE)]
        completions = [None] + [i for i, m in enumerate(state["backend"]) if m[3] == 0]
        if state["foreign_left"] > 0:
            completions.append("foreign")
        fills = [False, True] if any(f[1] == 0 for f in state["fills"]) else [False]
        return [(o, c, f) for o in offers for c in completions for f in fills]

    def drain_choice(self, state):
        ready = [i for i, m in enumerate(state["backend"]) if m[3] == 0]
        return (None, ready[0] if ready else None, any(f[1] == 0 for f in state["fills"]))

    @staticmethod
    def idle(state):
        return (state["port"] is None and not state["skid"] and state["cpl_port"] is None and not state["journal"]
                and state["cpl_reading"] is None and not state["candidates"] and state["s2"] is None
                and state["s3"] is None and state["s4"] is None and not state["table"] and state["replay"] is None
                and not state["backend"] and not state["fills"])

    # Helpers on the tables
    @staticmethod
    def get(pairs, name):
        return dict(pairs)[name]

    @staticmethod
    def put(pairs, name, value):
        return tuple((k, value if k == name else v) for k, v in pairs)

    def state_of(self, state, iu):
        """Address and pending sub-units of iu as the record or the cache give them."""
        status, owner, _, address = state["record"]
        if owner == iu and status in (INFLIGHT, COMMITTED):
            pending = state["bitmap"][0] | state["bitmap"][1] if status == INFLIGHT else 0
            return address, pending
        return None

    # Reference check of a lookup response
    def check_lookup(self, state, op, value):
        serial, _, iu, _, window_low, window_high = op
        log = self.get(state["logs"], iu)
        versions = [(self.initial_value(iu))] + [event[2] for event in log]
        start = self.get(state["last_version"], iu)
        reasons = []
        for kind_serial in state["cpl_info"]:
            cpl_serial, cpl_iu, committed = kind_serial
            if cpl_iu == iu and cpl_serial < window_low and not committed:
                raise Fault("lookup %d of %s answered before a commit whose completion was accepted %d or more cycles earlier"
                            % (serial, iu, WINDOW))
        for version in range(start, len(versions)):
            if versions[version] != value:
                continue
            prefix, rest = log[:version], log[version:]
            if any(e[0] == "w" and e[1] < serial for e in rest):
                reasons.append("misses an earlier WRITE or UPDATE")
                continue
            if any(e[0] == "c" and e[1] < window_low for e in rest):
                reasons.append("misses a commit older than %d cycles" % WINDOW)
                continue
            late = False
            for position, event in enumerate(prefix):
                if event[0] == "c" and event[1] >= window_high:
                    if not any(e[0] == "w" and e[1] < serial for e in prefix[position + 1:]):
                        late = True
            if late:
                reasons.append("sees a commit whose completion was accepted after it")
                continue
            return version
        message = "lookup %d of %s returned address %d, pending %x: %s" % (
            serial, iu, value[0], value[1], "; ".join(sorted(set(reasons))) or "no such state")
        if self.collect is not None:
            self.collect.append(message)
            return start
        raise Fault(message)

    @staticmethod
    def initial_value(iu):
        return (100, 0x1) if iu == X else (0, 0)

    # One clock cycle
    def step(self, state, choice):
        offer, completion, fill_return = choice
        s = dict(state)
        events = []

        # Completion handshake
        cpl_in = None
        if completion == "foreign":
            s["foreign_left"] -= 1
            cpl_in = (len(s["cpl_info"]), F, 0, 0)
        elif completion is not None:
            iu, seq, address, _ = s["backend"][completion]
            s["backend"] = s["backend"][:completion] + s["backend"][completion + 1:]
            cpl_in = (len(s["cpl_info"]), iu, seq, address)
        recent = tuple((serial, age + 1) for serial, age in s["recent"] if age + 1 < WINDOW)
        if cpl_in is not None:
            s["cpl_info"] = s["cpl_info"] + ((cpl_in[0], cpl_in[1], cpl_in[1] == F),)
            recent = recent + ((cpl_in[0], 0),)
        total_cpl = len(s["cpl_info"])

        # Operation handshake
        op_in = None
        if offer is not None and state["op_ready"]:
            kind, iu = offer
            window_low = min([serial for serial, _ in recent] + [total_cpl])
            operand = 1 << (s["op_serial"] + 1) if kind == WRITE else (s["next_address"] if kind == UPDATE else 0)
            if kind == UPDATE:
                s["next_address"] += 1
            op_in = (s["op_serial"], kind, iu, operand, window_low, total_cpl)
            s["op_serial"] += 1
            s["ops_left"] -= 1

        # Stage 1 sources
        skid = state["skid"]
        candidate = skid[0] if skid else state["port"]
        delayed = bool(skid)
        commit = state["candidates"][0] if state["candidates"] else None
        hold = any(before == 0 and entry[1] == LOOKUP and commit is not None and entry[2] == commit[1]
                   for entry, before in zip(skid, state["skid_before"]))
        commit_issuable = commit is not None and not hold
        bubble = state["reserved"][0]
        replay = state["replay"]
        new_allowed = candidate is not None and (not bubble or candidate[1] == LOOKUP)
        replay_allowed = replay is not None and (not bubble or replay[1][1] == LOOKUP)
        install = next((f for f in state["fills"] if f[1] == "install"), None)
        install_allowed = install is not None and not bubble
        delayed_first = delayed and new_allowed and not (
            commit_issuable and state["commit_waited"] and candidate[2] == commit[1])
        select_commit = commit_issuable and not delayed_first
        select_install = not select_commit and not delayed_first and install_allowed
        select_replay = not select_commit and not delayed_first and not install_allowed and replay is not None
        issue_replay = select_replay and replay_allowed
        issue_new = new_allowed and (delayed_first or (not select_commit and not install_allowed and replay is None))

        table = dict((e[0], e) for e in state["table"])
        freeing = state["s4"][0] if state["s4"] is not None and state["s4"][0] is not None else None
        history = list(state["history"])
        armed_now = set()
        s2_next = None
        must_wait = False
        if select_commit:
            s2_next = ("commit", commit)
            s["candidates"] = state["candidates"][1:]
        elif select_install:
            s2_next = ("install", install[0])
            s["fills"] = tuple(f for f in state["fills"] if f is not install) + ((install[0], "done"),)
        elif issue_replay:
            index, op, slot = replay
            s2_next = ("op", index, op, slot)
            entry = table[index]
            table[index] = (index, op, PIPE) + entry[3:]
        if issue_new:
            op = candidate
            index = state["free_slot"]
            if index is None:
                raise Fault("match table full")
            matches = [e for e in table.values() if e[0] != freeing and e[1][2] == op[2]]
            pred1 = [e[0] for e in matches if e[5]]
            wu = op[1] in (WRITE, UPDATE)
            pred2 = [e[0] for e in table.values() if wu and e[0] != freeing and e[1][1] in (WRITE, UPDATE) and e[6]]
            must_wait = bool(pred1 or pred2)
            for e in list(table.values()):
                if e[0] == freeing:
                    continue
                tail_iu = e[5] and not (e[1][2] == op[2])
                tail_wu = e[6] and not (wu and e[1][1] in (WRITE, UPDATE))
                table[e[0]] = e[:5] + (tail_iu, tail_wu) + e[7:]
            slot = None
            if self.proposed and op[1] == LOOKUP and must_wait:
                free = [i for i, h in enumerate(history) if h is None]
                if not free:
                    raise Fault("no free history entry for a waiting lookup")
                slot = free[0]
                armed_now = {slot}
                history[slot] = (op[2], False, None)
            # entry: index, op, state, pred1, pred2, iu tail, wu tail, slot
            table[index] = (index, op, READY if must_wait else PIPE, pred1[0] if pred1 else None,
                            pred2[0] if pred2 else None, True, wu) + ((slot,),)
            if not must_wait:
                s2_next = ("op", index, op, slot)
        op_writes = (issue_replay and replay[1][1] in (WRITE, UPDATE)) or (issue_new and candidate[1] in (WRITE, UPDATE))
        s["reserved"] = state["reserved"][1:] + (
            bool(select_install) or (op_writes and not (issue_new and must_wait)),)

        # Stage 2 compare with the history, registered for stage 3
        s3_next = None
        if state["s2"] is not None:
            item = state["s2"]
            iu = item[1][1] if item[0] == "commit" else (item[1] if item[0] == "install" else item[2][2])
            matched = tuple(i for i, h in enumerate(state["history"]) if h is not None and h[0] == iu)
            s3_next = item + (matched,)

        # Stage 3 decision
        s4_next = None
        record = list(state["record"])
        bitmap = list(state["bitmap"])
        present = dict(state["present"])
        logs = dict(state["logs"])
        fills = list(s["fills"])
        freed_history = []
        if state["s3"] is not None:
            item = state["s3"]
            matched = item[-1]
            if item[0] == "commit":
                _, iu, seq, address = item[1]
                if iu != F and record[0] == INFLIGHT and record[1] == iu and record[2] == seq:
                    old = (record[3], bitmap[0] | bitmap[1])
                    if self.proposed:
                        for i in matched:
                            if i not in armed_now and history[i] is not None and not history[i][1]:
                                history[i] = (history[i][0], True, old)
                    collected = bitmap[1]
                    if collected:
                        record = [INFLIGHT, iu, (seq + 1) % 4, address]
                        bitmap = [collected, 0]
                        s["backend"] = s["backend"] + ((iu, (seq + 1) % 4, s["next_address"], 2),)
                        s["next_address"] += 1
                        logs[iu] = logs[iu] + (("c", item[1][0], (address, collected)),)
                    else:
                        record = [COMMITTED, iu, seq, address]
                        bitmap = [0, 0]
                        logs[iu] = logs[iu] + (("c", item[1][0], (address, 0)),)
                        s4_next = (None, None, "release")
                    s["cpl_info"] = tuple((c, u, True if c == item[1][0] else done) for c, u, done in s["cpl_info"])
                elif iu != F:
                    raise Fault("completion of %s sequence %d matched no merge" % (iu, seq))
            elif item[0] == "install":
                present[item[1]] = True
                s4_next = (None, None, ("installed", item[1]))
            else:
                _, index, op, slot, _ = item
                serial, kind, iu, operand = op[:4]
                own = record[1] == iu and record[0] in (INFLIGHT, COMMITTED)
                own_inflight = own and record[0] == INFLIGHT
                other_inflight = not own and record[0] == INFLIGHT
                other_committed = not own and record[0] == COMMITTED
                other = record[1]
                displaced_fill = other_committed and any(f[0] == other and f[1] != "done" for f in fills)
                answer = None
                wait = None
                effect = False
                new_merge = False
                if kind == LOOKUP:
                    entry_slot = slot
                    if self.proposed and entry_slot is not None and history[entry_slot] is not None and history[entry_slot][1]:
                        answer = history[entry_slot][2]
                    elif own:
                        answer = self.state_of({"record": tuple(record), "bitmap": tuple(bitmap)}, iu)
                    elif present[iu]:
                        answer = (self.current_address(logs, iu), 0)
                    else:
                        wait = ("fill", iu)
                    if answer is not None:
                        self.answer_order(s, iu, serial)
                        version = self.check_lookup(s_with_logs(s, logs), op, answer)
                        s["last_version"] = self.put(s["last_version"], iu, version)
                        if entry_slot is not None:
                            freed_history.append(entry_slot)
                elif kind == WRITE:
                    if own_inflight:
                        bitmap[1] |= operand
                        effect = (record[3], bitmap[0] | bitmap[1])
                    elif own:
                        record = [INFLIGHT, iu, (record[2] + 1) % 4, record[3]]
                        bitmap = [operand, 0]
                        effect = (record[3], operand)
                        new_merge = True
                    elif other_inflight:
                        wait = ("slot", None)
                    elif displaced_fill:
                        wait = ("fill", other)
                    elif present[iu]:
                        if other_committed:
                            present[other] = False
                        address = self.current_address(logs, iu)
                        seq = (record[2] + 1) % 4
                        record = [INFLIGHT, iu, seq, address]
                        bitmap = [operand, 0]
                        effect = (address, operand)
                        new_merge = True
                    else:
                        wait = ("fill", iu)
                    if new_merge:
                        s["backend"] = s["backend"] + ((iu, record[2], s["next_address"], 2),)
                        s["next_address"] += 1
                else:
                    if own_inflight:
                        effect = (record[3], bitmap[0] | bitmap[1])
                    elif other_inflight:
                        wait = ("slot", None)
                    elif displaced_fill:
                        wait = ("fill", other)
                    else:
                        if other_committed:
                            present[other] = False
                        record = [COMMITTED, iu, record[2], operand]
                        bitmap = [0, 0]
                        effect = (operand, 0)
                if kind in (WRITE, UPDATE) and effect:
                    self.answer_order(s, iu, serial)
                    logs[iu] = logs[iu] + (("w", serial, effect),)
                    if self.proposed and self.unfill:
                        for i in matched:
                            if i not in armed_now and history[i] is not None and history[i][1]:
                                history[i] = (history[i][0], False, None)
                if wait is not None:
                    if wait[0] == "fill" and not any(f[0] == wait[1] for f in fills):
                        fills.append((wait[1], 3))
                    s4_next = (None, (index, wait), None)
                else:
                    s4_next = (index, None, s4_next[2] if s4_next else None)
        for i in freed_history:
            history[i] = None

        # Stage 4: match table updates
        start_states = dict((e[0], e[2]) for e in state["table"])
        if state["s4"] is not None:
            free_index, wait, action = state["s4"]
            if free_index is not None:
                del table[free_index]
                for i, e in list(table.items()):
                    table[i] = e[:3] + (None if e[3] == free_index else e[3], None if e[4] == free_index else e[4]) + e[5:]
            if wait is not None:
                index, (reason, line) = wait
                e = table[index]
                table[index] = e[:2] + ((SLOT,) if reason == "slot" else (("fill", line),)) + e[3:]
            if action == "release":
                for i, e in list(table.items()):
                    if e[2] == SLOT and start_states.get(i) == SLOT:
                        table[i] = e[:2] + (READY,) + e[3:]
            if isinstance(action, tuple):
                line = action[1]
                fills = [f for f in fills if not (f[0] == line and f[1] == "done")]
                for i, e in list(table.items()):
                    if e[2] == ("fill", line) and start_states.get(i) == ("fill", line):
                        table[i] = e[:2] + (READY,) + e[3:]

        # Fill data
        fills = [(f[0], "install") if (fill_return and f[1] == 0) else ((f[0], f[1] - 1) if isinstance(f[1], int) and f[1] > 0 else f) for f in fills]
        s["fills"] = tuple(sorted(fills))

        # Replay pick one cycle ahead, replay register behind it
        eligible = sorted(e[0] for e in state["table"] if e[2] == READY and e[3] is None and e[4] is None)
        replay_taken = issue_replay
        load = state["pick"] is not None and (replay is None or replay_taken)
        if load:
            index = state["pick"]
            e = table.get(index)
            if e is None:
                raise Fault("picked entry vanished")
            s["replay"] = (index, e[1], e[7][0])
            table[index] = e[:2] + (PIPE,) + e[3:]
        elif replay_taken:
            s["replay"] = None
        if load or state["pick"] is None:
            s["pick"] = lowest([i for i in eligible if i != state["pick"]])
        if issue_new or state["free_slot"] is None:
            used = set(e[0] for e in state["table"]) | {state["free_slot"]}
            s["free_slot"] = lowest([i for i in range(TABLE_DEPTH) if i not in used])
        s["table"] = tuple(table[i] for i in sorted(table))

        # Back end delays
        s["backend"] = tuple((m[0], m[1], m[2], max(0, m[3] - 1)) for m in s["backend"])

        # Completion journal and commit queue
        candidates = list(s["candidates"])
        journal = list(state["journal"])
        cpl_port = state["cpl_port"]
        count = len(state["candidates"])
        commit_take = select_commit
        reading = state["cpl_reading"]
        cpl_read = bool(journal) and (count - commit_take + (reading is not None)) <= 1
        cpl_bypass = cpl_port is not None and not journal and reading is None and count != 2
        if reading is not None:
            candidates.append(reading)
        if cpl_bypass:
            candidates.append(cpl_port)
        elif cpl_port is not None:
            journal.append(cpl_port)
        s["cpl_reading"] = journal.pop(0) if cpl_read else None
        s["journal"] = tuple(journal)
        if len(candidates) > 2:
            raise Fault("commit queue overflow")
        s["candidates"] = tuple(candidates)
        s["cpl_port"] = cpl_in
        commit_coming = cpl_read or cpl_bypass or (count == 2 and not commit_take) or (
            count == 1 and reading is not None and not commit_take)
        s["commit_waited"] = commit is not None and not select_commit
        waiting = state["waiting"]
        port_before = waiting - (1 if commit_take and waiting else 0)
        s["waiting"] = waiting + (state["cpl_port"] is not None) - commit_take

        # Intake
        port = state["port"]
        pop = issue_new and bool(skid)
        push = port is not None and not (issue_new and not skid)
        skid_list = list(skid[1:] if pop else skid)
        before_list = [b - 1 if (commit_take and b) else b for b in (state["skid_before"][1:] if pop else state["skid_before"])]
        if push:
            skid_list.append(port)
            before_list.append(port_before)
        if len(skid_list) > 2:
            raise Fault("skid buffer overflow")
        s["skid"] = tuple(skid_list)
        s["skid_before"] = tuple(before_list)
        s["port"] = op_in
        room = len(skid_list) + state["op_ready"] <= 1 and not commit_coming
        if self.proposed and self.reserve:
            free_entries = sum(1 for h in history if h is None)
            room = room and free_entries >= len(skid_list) + state["op_ready"] + 1
        s["op_ready"] = room

        s["s2"] = s2_next
        s["s3"] = s3_next
        s["s4"] = s4_next
        s["history"] = tuple(history)
        s["record"] = tuple(record)
        s["bitmap"] = tuple(bitmap)
        s["present"] = tuple(sorted(present.items()))
        s["logs"] = tuple(sorted(logs.items()))
        s["recent"] = recent
        return s

    @staticmethod
    def current_address(logs, iu):
        log = logs[iu]
        return log[-1][2][0] if log else Model.initial_value(iu)[0]

    def answer_order(self, s, iu, serial):
        last = self.get(s["last_answer"], iu)
        if serial < last:
            raise Fault("responses of %s out of order (%d after %d)" % (iu, serial, last))
        s["last_answer"] = self.put(s["last_answer"], iu, serial)


def s_with_logs(s, logs):
    view = dict(s)
    view["logs"] = tuple(sorted(logs.items()))
    return view


def trace_text(model, parents, key, states):
    steps = []
    while parents.get(key) is not None:
        previous, choice = parents[key]
        steps.append(choice)
        key = previous
    steps.reverse()
    lines = []
    for cycle, (offer, completion, fill) in enumerate(steps):
        parts = []
        if offer:
            parts.append("%s %s offered" % ({"L": "LOOKUP", "W": "WRITE", "U": "UPDATE"}[offer[0]], offer[1]))
        if completion == "foreign":
            parts.append("completion of another IU")
        elif completion is not None:
            parts.append("completion #%d of the back end" % completion)
        if fill:
            parts.append("fill data")
        lines.append("  cycle %d: %s" % (cycle, ", ".join(parts) or "-"))
    return "\n".join(lines)


def search(model, limit_states, drain_limit):
    start = model.initial()
    start_key = model.key(start)
    states = {start_key: start}
    parents = {start_key: None}
    queue = deque([start_key])
    drain_next = {}
    faults = {}
    first_fault = None
    while queue:
        key = queue.popleft()
        state = states[key]
        for choice in model.choices(state):
            try:
                nxt = model.step(state, choice)
            except Fault as fault:
                if choice == model.drain_choice(state):
                    drain_next[key] = "fault"
                message = str(fault).split(":")[0]
                faults[message] = faults.get(message, 0) + 1
                if first_fault is None:
                    first_fault = (str(fault), trace_text(model, parents, key, states), choice)
                continue
            nkey = model.key(nxt)
            if choice == model.drain_choice(state):
                drain_next[key] = nkey
            if nkey not in states:
                states[nkey] = nxt
                parents[nkey] = (key, choice)
                queue.append(nkey)
                if len(states) > limit_states:
                    raise SystemExit("state limit reached")
    # Drain: from every state, the environment that offers nothing and answers
    # at once must bring the engine to idle.
    longest = 0
    stuck = 0
    resolved = {}
    for key in states:
        path = []
        current = key
        while current not in resolved and not model.idle(states[current]) and len(path) <= drain_limit:
            path.append(current)
            current = drain_next.get(current)
            if current is None or current == "fault":
                break
        if current == "fault":
            result = 0
        elif current is None or len(path) > drain_limit:
            result = None
        elif current in resolved:
            result = resolved[current]
        else:
            result = 0
        if current == "fault":
            # the fault itself is reported by the search
            for k in path:
                resolved[k] = 0
            continue
        for depth, k in enumerate(reversed(path)):
            resolved[k] = None if result is None else result + depth + 1
        if resolved.get(key, 0) is None:
            stuck += 1
        else:
            longest = max(longest, resolved.get(key, 0) or 0)
    return len(states), faults, first_fault, stuck, longest


def directed(model):
    """The cases of test=lookup_order: FIRST, then one or two lookups of X, then X's completion."""
    results = []
    for first in (WRITE, UPDATE, None):
        for lookups in (1, 2):
            for offset in (1, 2):
                if first is None and (lookups, offset) != (1, 1):
                    continue
                plan = ([(first, X)] if first else []) + [(LOOKUP, X)] * lookups
                state = model.initial()
                model.collect = []
                completion_cycle = len(plan) - 1 + offset
                problem = None
                for cycle in range(80):
                    offer = plan[cycle] if cycle < len(plan) else None
                    if offer is not None and not state["op_ready"]:
                        problem = "operation %d not accepted in cycle %d" % (cycle, cycle)
                        break
                    ready = [i for i, m in enumerate(state["backend"]) if m[3] == 0]
                    completion = None
                    if cycle == completion_cycle:
                        completion = 0
                    elif cycle > completion_cycle + 8 and ready:
                        completion = ready[0]
                    try:
                        state = model.step(state, (offer, completion, any(f[1] == 0 for f in state["fills"])))
                    except Fault as fault:
                        problem = str(fault)
                        break
                    if cycle > completion_cycle and model.idle(state):
                        break
                failed = model.collect
                model.collect = None
                name = "%s%d lookup%s, completion %d cycle%s after the last" % (
                    {WRITE: "WRITE then ", UPDATE: "UPDATE then ", None: ""}[first], lookups,
                    "s" if lookups > 1 else "", offset, "s" if offset > 1 else "")
                results.append((name, lookups, len(failed), problem or "; ".join(failed)))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", choices=("current", "proposed"), required=True)
    parser.add_argument("--ops", type=int, default=4)
    parser.add_argument("--foreign", type=int, default=1)
    parser.add_argument("--depth", type=int, default=HISTORY_DEPTH)
    parser.add_argument("--states", type=int, default=3000000)
    parser.add_argument("--expect", choices=("pass", "fault"), default="pass")
    parser.add_argument("--no-reserve", action="store_true", help="op_ready ignores the free history entries")
    parser.add_argument("--no-unfill", action="store_true", help="a WRITE or UPDATE leaves the history entries of its IU filled")
    args = parser.parse_args()
    model = Model(args.rules, args.ops, args.foreign, args.depth, not args.no_reserve, not args.no_unfill)

    print("rules %s, %d operations, %d completions of another IU, history depth %d" % (
        args.rules, args.ops, args.foreign, args.depth if model.proposed else 0))
    failing_lookups = 0
    total_lookups = 0
    for name, lookups, failed, text in directed(model):
        total_lookups += lookups
        failing_lookups += failed
        print("directed: %s: %s" % (name, "%d failed (%s)" % (failed, text) if text else "pass"))
    print("directed: %d of %d lookups did not return the state as of their acceptance" % (failing_lookups, total_lookups))

    began = time.time()
    count, faults, first, stuck, longest = search(model, args.states, 200)
    print("search: %d states in %.0f s" % (count, time.time() - began))
    for message, hits in sorted(faults.items()):
        print("search: %d transitions: %s" % (hits, message))
    print("search: %d states cannot drain to idle; longest drain %d cycles" % (stuck, longest))
    if first:
        print("first fault: %s\n%s\n  then %s" % (first[0], first[1], first[2]))
    clean = not faults and stuck == 0 and failing_lookups == 0
    print("RESULT %s" % ("PASS" if clean else "FAULT"))
    if args.expect == "pass":
        sys.exit(0 if clean else 1)
    sys.exit(0 if not clean else 1)


if __name__ == "__main__":
    main()
