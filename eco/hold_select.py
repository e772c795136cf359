# ============================================================================
# hold_select.py : rounds of hold-cell selection over modes and extractions
# ============================================================================

import argparse
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift", "bist")

# Delay cells of the kit, by area (um2), each tried in place of a chain
DELAY_CELLS = (
    ("HB1xp67_ASAP7_75t_R", 0.05832),
    ("HB2xp67_ASAP7_75t_R", 0.07290),
    ("HB3xp67_ASAP7_75t_R", 0.08748),
    ("HB4xp67_ASAP7_75t_R", 0.10206),
)

MAX_ROUNDS = 12


def fail(message):
    print(f"FAIL hold selection: {message}")
    sys.exit(1)


def read_words(path):
    with open(path) as result:
        return [line.split() for line in result if line.strip()]


def write_lines(path, lines):
    with open(path, "w") as out:
        out.write("".join(f"{line}\n" for line in lines))


class Sessions:
    def __init__(self, args):
        self.command = shlex.split(args.pnr)
        self.folder = args.folder
        self.parallel = args.parallel
        self.combos = [(mode, name, spef) for mode in MODES for name, spef in
                       (("flow", args.flow_spef), ("signoff", args.signoff_spef))]
        self.count = 0

    def run(self, part, removals, swaps=()):
        """One session a mode and extraction; the results by combination"""
        self.count += 1
        step = os.path.join(self.folder, f"{self.count:02d}_{part}")
        os.makedirs(step, exist_ok=True)
        remove_file = os.path.join(step, "remove.txt")
        swap_file = os.path.join(step, "swap.txt")
        write_lines(remove_file, sorted(removals))
        write_lines(swap_file, [" ".join(swap) for swap in swaps])

        def one(combo):
            mode, name, spef = combo
            result = os.path.join(step, f"{mode}_{name}.txt")
            log = os.path.join(step, f"{mode}_{name}.log")
            env = dict(os.environ, ECO_PART=part, ECO_MODE=mode, ECO_SPEF=spef, ECO_RESULT=result,
                       ECO_REMOVE=remove_file, ECO_SWAP=swap_file)
            with open(log, "w") as out:
                code = subprocess.run(self.command + ["eco/hold_select.tcl"], env=env, stdout=out,
                                      stderr=subprocess.STDOUT).returncode
            if code != 0 or not os.path.exists(result):
                fail(f"session {part} {mode} {name} ended with {code}, see {log}")
            return combo, read_words(result)

        with ThreadPoolExecutor(self.parallel) as pool:
            return dict(pool.map(one, self.combos))


def spare_round(sessions, removals):
    results = sessions.run("spare", removals)
    spare = {}
    areas = {}
    ends = {}
    links = {}
    for combo, rows in results.items():
        for row in rows:
            if row[0] == "cell":
                name = row[1]
                spare.setdefault(name, []).append(float(row[2]))
                areas[name] = float(row[4])
                ends.setdefault(name, set()).update(row[5:])
            elif row[0] == "link":
                links[row[1]] = row[2]
    candidates = [(min(values), name) for name, values in spare.items()
                  if len(values) == len(sessions.combos) and min(values) >= 0.0]
    taken_ends = set()
    picks = []
    for value, name in sorted(candidates, key=lambda item: (-item[0], item[1])):
        if ends[name] & taken_ends:
            continue
        taken_ends |= ends[name]
        picks.append(name)
    return picks, spare, links, areas


def failures(results):
    """Failing endpoints of every combination, and the hold cells behind each endpoint"""
    failing = {}
    feeders = {}
    for combo, rows in results.items():
        summary = [row for row in rows if row[0] == "summary"]
        if len(summary) != 1:
            fail(f"no summary in the result of {combo}")
        for row in rows:
            if row[0] == "fail":
                failing.setdefault(row[1], []).append((combo, float(row[2]), float(row[3])))
            elif row[0] == "feeds":
                for end in row[2:]:
                    feeders.setdefault(end, set()).add(row[1])
    return failing, feeders


def remaining_chains(links, hold_cells, removals):
    """Chains of two or more hold cells once the removed ones are gone"""
    following = {}
    for first, second in links.items():
        following[first] = second
    start = set(hold_cells) - set(following.values())
    chains = []
    for first in sorted(start):
        chain = [first]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        kept = [name for name in chain if name not in removals]
        if len(kept) >= 2:
            chains.append(kept)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--parallel", type=int, default=3)
    args = parser.parse_args()
    for path in (args.flow_spef, args.signoff_spef):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(args.folder, exist_ok=True)
    sessions = Sessions(args)
    report = []

    # Rounds of removals, each at most one cell on any endpoint's fan-in
    removals = set()
    first_spare = None
    for round_number in range(1, MAX_ROUNDS + 1):
        picks, spare, links, cell_areas = spare_round(sessions, removals)
        if first_spare is None:
            first_spare = spare
            first_links = links
            areas = cell_areas
        report.append(f"round {round_number}: {len(picks)} cells removed")
        print(report[-1], flush=True)
        if not picks:
            break
        removals.update(picks)
    else:
        fail(f"removals still found after {MAX_ROUNDS} rounds")

    results = sessions.run("verify", removals)
    failing, _ = failures(results)
    if failing:
        fail(f"{len(failing)} endpoints fall under their requirement with the removals timed without delay")
    report.append(f"verify: {len(removals)} removals, no endpoint under its requirement in 6 sessions")
    print(report[-1], flush=True)

    # Delay cells in place of the chains that remain
    hold_cells = list(first_spare) + sorted(removals)
    chains = remaining_chains(first_links, hold_cells, removals)
    report.append(f"chains left: {len(chains)} ({sum(len(chain) for chain in chains)} cells)")
    print(report[-1], flush=True)
    choice = {}
    for master, area in DELAY_CELLS:
        swaps = [[master] + chain for chain in chains]
        results = sessions.run("trial", removals, swaps)
        failing, feeders = failures(results)
        passed = 0
        for chain in chains:
            chain_area = sum(areas[name] for name in chain)
            bad = any(chain[-1] in feeders.get(end, ()) for end in failing)
            if not bad:
                passed += 1
                if area < chain_area and tuple(chain) not in choice:
                    choice[tuple(chain)] = master
        report.append(f"trial {master}: {passed} of {len(chains)} chains keep every endpoint's requirement")
        print(report[-1], flush=True)

    # The chosen delay cells and removals together, dropping what fails
    for attempt in range(1, MAX_ROUNDS + 1):
        swaps = [[master] + list(chain) for chain, master in sorted(choice.items())]
        results = sessions.run("trial", removals, swaps)
        failing, feeders = failures(results)
        report.append(f"final trial {attempt}: {len(removals)} removals, {len(swaps)} delay cells, "
                      f"{len(failing)} failing endpoints")
        print(report[-1], flush=True)
        if not failing:
            break
        for end in failing:
            behind = feeders.get(end, set())
            dropped = [chain for chain in choice if set(chain) & behind]
            for chain in dropped:
                del choice[chain]
            if not dropped:
                removed = sorted((min(first_spare.get(name, [0.0])), name) for name in behind & removals)
                if not removed:
                    fail(f"endpoint {end} fails with no edit behind it")
                removals.discard(removed[0][1])
    else:
        fail(f"endpoints still failing after {MAX_ROUNDS} final trials")

    write_lines(os.path.join(args.folder, "remove.txt"), sorted(removals))
    write_lines(os.path.join(args.folder, "swap.txt"),
                [" ".join([master] + list(chain)) for chain, master in sorted(choice.items())])
    added = len(choice)
    gone = len(removals) + sum(len(chain) for chain in choice)
    area = sum(areas[name] for name in removals) + \
        sum(sum(areas[name] for name in chain) - dict(DELAY_CELLS)[master] for chain, master in choice.items())
    report.append(f"selected: {len(removals)} hold cells removed, {len(choice)} chains of "
                  f"{sum(len(chain) for chain in choice)} cells replaced by delay cells")
    report.append(f"figure cells removed {gone}, cells added {added}, net {gone - added}, area saved {area:.2f} um2")
    for master, _ in DELAY_CELLS:
        report.append(f"figure delay cells {master}: {sum(1 for value in choice.values() if value == master)}")
    write_lines(os.path.join(args.folder, "selection.rpt"), report)
    print("\n".join(report[-6:]))
    print(f"pass hold selection: {args.folder}")


if __name__ == "__main__":
    main()
