#!/usr/bin/env python3
"""Routed stage of the compact: port registers brought within the goal of their clock's mean.

Each round writes the routed database with the edits kept so far and the new ones
(flow/routed_edit.tcl), extracts it as sign-off does (flow/routed_extract.tcl) and times it in
one session per corner and mode (flow/routed_measure.tcl). An edit is kept if its register
comes closer to the mean and hold at SS and FF in both modes stays above the floor, with a
hold cell on the register's scan input where that is short, and the clock pins' slew at TT
stays within sign-off's limit.
"""

import argparse
import concurrent.futures
import os
import shlex
import shutil
import subprocess
import sys

FUNC_CORNERS = ("slow", "typ", "fast")
HOLD_CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "typ": "TT", "fast": "FF"}
STOP_DRIVERS = ("macro_clock_", "delay_group_clock_", "delay_slice_clock_")
BUFFERS = ("BUFx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L")
LEAF_SIZES = ("BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L")
HOLD_CELLS = ((8.0, "HB1xp67_ASAP7_75t_L"), (15.0, "HB2xp67_ASAP7_75t_L"),
              (22.0, "HB3xp67_ASAP7_75t_L"), (1e9, "HB4xp67_ASAP7_75t_L"))


class StageError(Exception):
    pass


def number(text):
    return None if text in ("", "-") else float(text)


def read_measure(path):
    data = {"means": {}, "registers": {}, "leaves": {}, "worst_hold": None, "clock_slew": None}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if len(fields) < {"mean": 3, "worst_hold": 4, "register": 11, "leaf": 9, "clock_slew": 3}.get(kind, 0):
                raise StageError(f"{path}: line too short: {line.strip()}")
            if kind == "mean":
                data["means"][fields[1]] = float(fields[2])
            elif kind == "worst_hold":
                data["worst_hold"] = (float(fields[1]), fields[2], fields[3])
            elif kind == "register":
                data["registers"][fields[1]] = {
                    "clock": fields[2], "arrival": float(fields[3]), "offset": float(fields[4]),
                    "net": fields[5], "x": float(fields[6]), "y": float(fields[7]),
                    "into": number(fields[8]), "from": number(fields[9]), "scan_into": number(fields[10])}
            elif kind == "leaf":
                data["leaves"][fields[1]] = {
                    "arrival": float(fields[2]), "sinks": int(fields[3]), "x": float(fields[4]),
                    "y": float(fields[5]), "driver": fields[6], "parent": fields[7], "master": fields[8]}
            elif kind == "clock_slew":
                data["clock_slew"] = (float(fields[1]), fields[2])
            else:
                raise StageError(f"{path}: line not understood: {line.strip()}")
    if data["worst_hold"] is None or data["clock_slew"] is None or not data["registers"]:
        raise StageError(f"{path}: the measurement is incomplete")
    return data


class Round:
    """One measured state: func at SS, TT and FF, shift at SS and FF."""

    def __init__(self, measures):
        self.measures = measures

    def func(self, corner):
        return self.measures[(corner, "func")]

    def offsets(self, name):
        return {corner: self.func(corner)["registers"][name]["offset"] for corner in FUNC_CORNERS}

    def skew(self, name):
        return max(abs(value) for value in self.offsets(name).values())

    def registers(self):
        return sorted(self.func("slow")["registers"])

    def hold(self, name, key):
        values = []
        for corner in HOLD_CORNERS:
            for mode in ("func", "shift"):
                value = self.measures[(corner, mode)]["registers"][name][key]
                if value is not None:
                    values.append(value)
        return min(values) if values else None

    def worst_hold(self):
        return min((self.measures[(corner, mode)]["worst_hold"] + (corner, mode)
                    for corner in HOLD_CORNERS for mode in ("func", "shift")), key=lambda entry: entry[0])

    def worst_skew(self):
        return max((self.skew(name), name) for name in self.registers())

    def corner_skew(self, corner):
        return max((abs(entry["offset"]), name) for name, entry in self.func(corner)["registers"].items())


def domain_root(leaves, net):
    while net in leaves:
        entry = leaves[net]
        if entry["driver"].startswith(STOP_DRIVERS) or entry["parent"] not in leaves:
            return net
        net = entry["parent"]
    return net


def candidates(state, name, reach, used, limit, base_nets=None):
    """Other nets of the register's clock domain within reach, ranked by predicted skew. Only
    nets of the routed database as it came are offered, since each round starts from it."""
    slow = state.func("slow")
    register = slow["registers"][name]
    leaves = slow["leaves"]
    root = domain_root(leaves, register["net"])
    ranked = []
    for net, entry in leaves.items():
        if net == register["net"] or used.get(net, 0) >= limit or (base_nets is not None and net not in base_nets):
            continue
        if abs(entry["x"] - register["x"]) + abs(entry["y"] - register["y"]) > reach:
            continue
        if domain_root(leaves, net) != root:
            continue
        predicted = {}
        for corner in FUNC_CORNERS:
            measure = state.func(corner)
            predicted[corner] = measure["leaves"][net]["arrival"] - measure["means"][register["clock"]]
        ranked.append((max(abs(value) for value in predicted.values()), net, predicted))
    ranked.sort()
    return ranked


def hold_cell(deficit):
    for bound, master in HOLD_CELLS:
        if deficit <= bound:
            return master
    return HOLD_CELLS[-1][1]


class Stage:
    def __init__(self, args):
        self.args = args
        self.flow = shlex.split(args.flow) if args.flow else []
        self.work = os.path.join(args.results, "routed_stage") if args.results else None
        self.log_lines = []
        self.base_hold = None
        self.base_nets = None

    def say(self, text=""):
        print(text, flush=True)
        self.log_lines.append(text)

    def session(self, script, stem, openroad=False, **env):
        command = self.flow + ["run", f"RUN_SCRIPT={script}", f"RUN_LOG_NAME_STEM={stem}"]
        if openroad:
            command.append("OPENROAD_EXE=openroad")
        command += [f"{key}={value}" for key, value in env.items()]
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if result.returncode != 0:
            log = os.path.join(self.args.logs, stem + ".log")
            tail = ""
            if os.path.exists(log):
                with open(log) as handle:
                    tail = "".join(handle.readlines()[-5:])
            raise StageError(f"{stem} failed (exit {result.returncode}), see {log}\n{tail}")

    def build(self, number, edits):
        prefix = os.path.join(self.work, f"round_{number}")
        with open(prefix + "_edits.tsv", "w") as handle:
            handle.write("# kind\tregister\targument\n")
            for edit in edits:
                handle.write("\t".join(edit) + "\n")
        self.session(self.args.edit_script, f"routed_edit_{number}", ROUTED_BASE=self.args.base,
                     ROUTED_EDITS=prefix + "_edits.tsv", ROUTED_OUT=prefix)
        return prefix

    def measure(self, number, prefix, focus):
        spef = prefix + ".spef"
        self.session(self.args.extract_script, f"routed_extract_{number}", openroad=True,
                     ROUTED_KIT_DIR=self.args.kit, ROUTED_DEF=prefix + ".def", ROUTED_SPEF=spef)
        with open(prefix + "_focus.txt", "w") as handle:
            handle.write("\n".join(sorted(focus)) + "\n")
        jobs = [(corner, "func") for corner in FUNC_CORNERS] + [(corner, "shift") for corner in HOLD_CORNERS]

        def one(job):
            corner, mode = job
            report = f"{prefix}_{corner}_{mode}.tsv"
            self.session(self.args.measure_script, f"routed_measure_{number}_{corner}_{mode}", openroad=True,
                         ROUTED_KIT_DIR=self.args.kit, ROUTED_DEF=prefix + ".def", ROUTED_SPEF=spef,
                         ROUTED_CORNER=corner, ROUTED_MODE=mode,
                         ROUTED_SDC=self.args.func_sdc if mode == "func" else self.args.shift_sdc,
                         ROUTED_FOCUS=prefix + "_focus.txt", ROUTED_DETAIL=self.args.detail,
                         ROUTED_REPORT=report, CORNERS=corner)
            return job, read_measure(report)

        with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
            return Round(dict(pool.map(one, jobs)))

    def describe(self, state, label):
        for corner in FUNC_CORNERS:
            value, name = state.corner_skew(corner)
            self.say(f"  {label} port registers at {CORNER_NAMES[corner]}: at most {value:.1f} ps from the mean ({name})")
        slack, start, end, corner, mode = state.worst_hold()
        self.say(f"  {label} worst hold {slack:+.1f} ps ({mode} at {CORNER_NAMES[corner]}, {start} to {end})")
        slew, pin = state.func("typ")["clock_slew"]
        self.say(f"  {label} worst clock pin slew at TT {slew:.1f} ps ({pin})")

    def judge(self, state, previous, kept_before, trial, proposed):
        """The edits that stand after a round, and the reasons for those taken back."""
        floor = self.args.hold_floor
        kept, dropped = {}, {}

        def revert(name, reason):
            dropped[name] = reason
            if name in kept_before:
                kept[name] = kept_before[name]
            else:
                kept.pop(name, None)

        for name, edit in trial.items():
            kept[name] = edit
        for name in proposed:
            clock_before = [edit for edit in kept_before.get(name, []) if edit[0] != "hold"]
            clock_after = [edit for edit in trial[name] if edit[0] != "hold"]
            before = previous.skew(name)
            after = state.skew(name)
            if clock_after != clock_before and after > before - 1.0:
                revert(name, f"skew {before:.1f} to {after:.1f} ps, no gain")
                continue
            into, out, scan = state.hold(name, "into"), state.hold(name, "from"), state.hold(name, "scan_into")
            if out is not None and out < floor:
                revert(name, f"hold from it {out:+.1f} ps, below the floor of {floor:.1f} ps")
                continue
            if into is not None and into < floor and not (scan is not None and into == scan):
                revert(name, f"hold into it {into:+.1f} ps, below the floor of {floor:.1f} ps")
                continue
            holds = [edit[2] for edit in trial[name] if edit[0] == "hold"]
            if scan is not None and scan < floor and holds and holds[-1].endswith(HOLD_CELLS[-1][1]):
                revert(name, f"hold at its scan input {scan:+.1f} ps with the largest hold cell")
                continue
        # Edits move their neighbours too: a register that nobody edited and that now stands
        # over the goal, further than before, takes back every edit of this round in its
        # clock domain.
        leaves = previous.func("slow")["leaves"]
        for name in state.registers():
            if name in proposed or state.skew(name) <= self.args.goal or state.skew(name) <= previous.skew(name) + 1.0:
                continue
            root = domain_root(leaves, previous.func("slow")["registers"][name]["net"])
            for other in proposed:
                if other in dropped:
                    continue
                if domain_root(leaves, previous.func("slow")["registers"][other]["net"]) == root:
                    revert(other, f"{name} in the same clock domain went from {previous.skew(name):.1f} to "
                                  f"{state.skew(name):.1f} ps")
        slack, start, end, corner, mode = state.worst_hold()
        slew = state.func("typ")["clock_slew"][0]
        if slew > self.args.slew_limit:
            for name in proposed:
                if name not in dropped:
                    revert(name, f"clock pin slew at TT {slew:.1f} ps, over {self.args.slew_limit:.1f} ps")
        # The worst hold path of the block is the stage's to answer for only where it is new.
        # On a register of this round it was judged above: taken back with the register, or
        # left to a hold cell on its scan input in the next round.
        def touches(name):
            return any(point == name or point.replace("\\", "").startswith(name.replace("\\", "") + "/")
                       for point in (start, end))
        if slack < floor and self.base_hold[0] >= floor and not any(touches(name) for name in proposed):
            for name in proposed:
                if name not in dropped:
                    revert(name, f"worst hold {slack:+.1f} ps ({mode} at {CORNER_NAMES[corner]}, {start} to {end}), "
                                 f"below the floor")
        return kept, dropped

    def propose(self, state, kept, tried):
        """New or changed edits: hold cells where a kept edit left the scan input short, and
        another net or a delay buffer for each register still beyond the trigger."""
        proposals = {}
        used = {}
        sized = {edit[1] for edits in kept.values() for edit in edits if edit[0] == "size"}
        for edits in kept.values():
            for edit in edits:
                if edit[0] == "move":
                    used[edit[2]] = used.get(edit[2], 0) + 1
        added = {}
        per_domain = {}
        leaves = state.func("slow")["leaves"]
        for name in sorted(state.registers(), key=lambda name: -state.skew(name)):
            scan = state.hold(name, "scan_into")
            if name in kept and scan is not None and scan < self.args.hold_floor:
                clock_edits = [edit for edit in kept[name] if edit[0] != "hold"]
                holds = [edit[2].split(":")[1] for edit in kept[name] if edit[0] == "hold"]
                masters = [master for bound, master in HOLD_CELLS]
                if holds:
                    master = masters[min(masters.index(holds[-1]) + 1, len(masters) - 1)]
                else:
                    master = hold_cell(self.args.hold_floor - scan + 2.0)
                proposals[name] = clock_edits + [("hold", name, "SI:" + master)]
                continue
            skew = state.skew(name)
            if skew <= self.args.trigger:
                continue
            root = domain_root(leaves, state.func("slow")["registers"][name]["net"])
            if per_domain.get(root, 0) >= self.args.per_domain:
                continue
            done = tried.setdefault(name, set())
            choice = None
            for score, net, predicted in candidates(state, name, self.args.reach, used, self.args.per_net,
                                                    self.base_nets):
                if net in done or score > skew - 2.0 or added.get(net, 0) >= self.args.per_round:
                    continue
                choice = [("move", name, net)]
                done.add(net)
                used[net] = used.get(net, 0) + 1
                added[net] = added.get(net, 0) + 1
                break
            if choice is None and state.offsets(name)["slow"] < 0:
                for master in BUFFERS:
                    if master not in done:
                        choice = [("buffer", name, master)]
                        done.add(master)
                        break
            leaf = state.func("slow")["leaves"].get(state.func("slow")["registers"][name]["net"])
            if choice is None and state.offsets(name)["slow"] > 0 and leaf is not None and leaf["master"] in LEAF_SIZES \
                    and leaf["driver"] not in sized:
                bigger = LEAF_SIZES[LEAF_SIZES.index(leaf["master"]) + 1:]
                if bigger and bigger[0] not in done:
                    choice = [("size", leaf["driver"], bigger[0])]
                    done.add(bigger[0])
                    sized.add(leaf["driver"])
            if choice is not None:
                proposals[name] = choice
                per_domain[root] = per_domain.get(root, 0) + 1
        return proposals

    def run(self):
        os.makedirs(self.work, exist_ok=True)
        self.say(f"routed stage: goal {self.args.goal:.1f} ps, trigger {self.args.trigger:.1f} ps, "
                 f"hold floor {self.args.hold_floor:.1f} ps, slew limit {self.args.slew_limit:.1f} ps at TT")
        kept = {}
        tried = {}
        focus = set()
        prefix = self.build(0, [])
        state = self.measure(0, prefix, focus)
        first = state
        self.base_hold = state.worst_hold()
        self.base_nets = set(state.func("slow")["leaves"])
        self.say("round 0, as routed:")
        self.describe(state, "round 0")
        measured_edits = {}
        history = []
        for number in range(1, self.args.rounds + 1):
            proposals = self.propose(state, kept, tried)
            if not proposals:
                break
            trial = dict(kept)
            trial.update(proposals)
            focus = set(trial) | {name for name in state.registers() if state.skew(name) > self.args.detail}
            self.say(f"round {number}: {len(proposals)} edits tried, {len(kept)} kept from before")
            edits = [edit for name in sorted(trial) for edit in trial[name]]
            prefix = self.build(number, edits)
            new_state = self.measure(number, prefix, focus)
            kept_now, dropped = self.judge(new_state, state, kept, trial, set(proposals))
            for name in sorted(proposals):
                before = state.offsets(name)
                after = new_state.offsets(name)
                verdict = "kept" if name in kept_now else "dropped: " + dropped[name]
                hold_before = state.hold(name, "into")
                hold_after = new_state.hold(name, "into")
                self.say("  " + " ".join("/".join(edit[0:1] + edit[2:]) for edit in proposals[name]) + f" on {name}: "
                         + ", ".join(f"{CORNER_NAMES[c]} {before[c]:+.1f} to {after[c]:+.1f}" for c in FUNC_CORNERS)
                         + f" ps; hold into it {'-' if hold_before is None else f'{hold_before:+.1f}'} to "
                         + f"{'-' if hold_after is None else f'{hold_after:+.1f}'} ps, from it "
                         + f"{'-' if state.hold(name, 'from') is None else format(state.hold(name, 'from'), '+.1f')} to "
                         + f"{'-' if new_state.hold(name, 'from') is None else format(new_state.hold(name, 'from'), '+.1f')} ps; "
                         + verdict)
            self.describe(new_state, f"round {number}")
            history.append((number, prefix, new_state, trial))
            kept = kept_now
            measured_edits = trial
            state = new_state
        final_prefix = prefix
        if measured_edits != kept:
            number = len(history) + 1
            self.say(f"round {number}: the kept edits alone ({len(kept)})")
            edits = [edit for name in sorted(kept) for edit in kept[name]]
            final_prefix = self.build(number, edits)
            state = self.measure(number, final_prefix, set(kept))
            self.describe(state, f"round {number}")

        self.say("result:")
        self.describe(first, "before")
        self.describe(state, "after")
        self.say(f"  edits kept: {len(kept)}")
        for name in sorted(kept):
            self.say("    " + "; ".join(" ".join(edit) for edit in kept[name]))
        shutil.copyfile(final_prefix + ".odb", self.args.out)
        shutil.copyfile(final_prefix + ".def", os.path.splitext(self.args.out)[0] + ".def")
        misses = [(state.skew(name), name) for name in state.registers() if state.skew(name) > self.args.goal]
        slack = state.worst_hold()[0]
        with open(self.args.report, "w") as handle:
            handle.write("\n".join(self.log_lines) + "\n")
        if misses:
            for skew, name in sorted(misses, reverse=True):
                reason = "no edit brought it in"
                if name in tried:
                    reason = "tried " + ", ".join(sorted(tried[name])) + ", none kept within the goal"
                elif not candidates(state, name, self.args.reach, {}, self.args.per_net):
                    reason = "no other net of its clock domain within reach"
                self.say(f"routed stage: {name} stays {skew:.1f} ps from the mean, over the goal of "
                         f"{self.args.goal:.1f} ps ({reason})")
            with open(self.args.report, "w") as handle:
                handle.write("\n".join(self.log_lines) + "\n")
            return 1
        if slack < self.args.hold_floor and first.worst_hold()[0] >= self.args.hold_floor:
            self.say(f"routed stage: worst hold {slack:+.1f} ps below the floor of {self.args.hold_floor:.1f} ps")
            with open(self.args.report, "w") as handle:
                handle.write("\n".join(self.log_lines) + "\n")
            return 1
        return 0


def plan(args):
    """The first round's edits on a recorded measurement, without any tool; fails where a
    register beyond the goal has none."""
    jobs = [(corner, "func") for corner in FUNC_CORNERS] + [(corner, "shift") for corner in HOLD_CORNERS]
    state = Round({job: read_measure(os.path.join(args.plan, f"{job[0]}_{job[1]}.tsv")) for job in jobs})
    stage = Stage(args)
    proposals = stage.propose(state, {}, {})
    misses = []
    for name in state.registers():
        for edit in proposals.get(name, []):
            print(f"routed stage: {' '.join(edit)}")
        if state.skew(name) > args.goal and name not in proposals:
            reason = "no other net of its clock domain within reach"
            if state.offsets(name)["slow"] > 0:
                reason += " and late, so no delay buffer, on a leaf buffer of the largest size"
            misses.append(f"{name} {state.skew(name):.1f} ps from the mean, {reason}")
    if misses:
        print("routed_stage: FAIL (" + "; ".join(misses) + ")")
        return 1
    print(f"routed_stage: PASS ({len(proposals)} registers with an edit)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", help="folder of a recorded measurement: plan the first round and stop")
    parser.add_argument("--flow", help="the flow's make command, without a target")
    parser.add_argument("--results")
    parser.add_argument("--logs")
    parser.add_argument("--base", help="routed database, relative to the results folder")
    parser.add_argument("--out", help="database written with the edits kept")
    parser.add_argument("--report")
    parser.add_argument("--kit", help="the kit's platform folder")
    parser.add_argument("--func-sdc")
    parser.add_argument("--shift-sdc")
    parser.add_argument("--edit-script")
    parser.add_argument("--extract-script")
    parser.add_argument("--measure-script")
    parser.add_argument("--goal", type=float, default=20.0, help="ps from the mean")
    parser.add_argument("--trigger", type=float, default=17.0, help="ps from the mean that starts an edit")
    parser.add_argument("--detail", type=float, default=12.0, help="ps from the mean at which hold is read by pin")
    parser.add_argument("--hold-floor", type=float, default=10.0, help="ps of hold an edit must leave")
    parser.add_argument("--slew-limit", type=float, default=60.0, help="ps at clock pins at TT")
    parser.add_argument("--reach", type=float, default=60.0, help="um from a register to another net's driver")
    parser.add_argument("--per-net", type=int, default=4, help="registers moved onto one net")
    parser.add_argument("--per-domain", type=int, default=6,
                        help="edits a round in one clock domain, whose registers share the tree above their leaves")
    parser.add_argument("--per-round", type=int, default=2,
                        help="registers moved onto one net in a round, since each adds to its load")
    parser.add_argument("--rounds", type=int, default=8)
    args = parser.parse_args()
    needed = ["flow", "results", "logs", "base", "out", "report", "kit", "func_sdc", "shift_sdc",
              "edit_script", "extract_script", "measure_script"]
    if not args.plan and any(getattr(args, name) is None for name in needed):
        parser.error("a run needs --" + ", --".join(name.replace("_", "-") for name in needed))
    try:
        sys.exit(plan(args) if args.plan else Stage(args).run())
    except StageError as error:
        print(f"routed stage: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
