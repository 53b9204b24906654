#!/usr/bin/env python3
"""Scan chain order by placement, for the stitch at global placement."""

import argparse
import json
import math
import re
import sys

import numpy

# The specification allows 30 um between scan elements. This script measures between cell origins,
# which on the bank read up to 0.5 um less than pin to pin; a limit of 28 um left a 34 um hop there.
HOP_LIMIT = 30.0

# Flops are linked into groups (below) by steps that stay 2 um inside the limit, the margin that
# the region paths keep for pin-to-pin lengths
LINK_LIMIT = HOP_LIMIT - 2.0

# A region may give or take a stray group while the flat chain lengths stay within this share of
# the longest; the specification allows 2%, and the own scan check holds the routed chains to it
BALANCE_MARGIN = 0.01

# A synchronizer's first stage may feed only its second stage and the next flop's scan input
# (the crossing check's synchronizer scheme), so no segment ends on one ahead of a lockup latch or a
# scan_out port. The first stages are the project's esu_sync stage1 registers and the reset
# pipeline's rst_n_stage1.
FIRST_STAGE = re.compile(r"(^|[./])(stage1|rst_n_stage1)(\\?\[|\$|$)")


# CHAIN TARGETS

def bank_targets(flop_count, chains):
    base, extra = divmod(flop_count, chains)
    return [base + (1 if index < extra else 0) for index in range(chains)]


def top_targets(top_clk_flops, tck_flops, bank_lengths, banks):
    # Every global chain gets the same flat length, so the top flops make up for the bank chains
    chains = banks * len(bank_lengths)
    total = top_clk_flops + tck_flops + banks * sum(bank_lengths)
    base, extra = divmod(total, chains)
    flat = [base + (1 if index < extra else 0) for index in range(chains)]
    segments = []
    for chain in range(chains):
        top_share = flat[chain] - bank_lengths[chain % len(bank_lengths)]
        if chain == 0:
            top_share -= tck_flops
        if top_share < 2:
            sys.exit(f"scan_stitch: chain {chain} has no room for top flops")
        first = top_share // 2
        segments.append((first, top_share - first))
    return flat, segments


# WORMS
# Each segment grows from its own start point by taking the free flop nearest its tail. Of the
# segments that are least filled, within a slack, the one with the nearest free flop moves
# next, so that lengths stay equal as they grow and a segment jumps only when it must.

FILL_SLACKS = (0.0, 0.03, 0.1, 0.2)

# A hop between flops behind different clock gates crosses two branches of the tree, whose skew
# the flow then covers with hold buffers, so such a hop counts this much longer
GATE_PENALTY = 25.0


def grow(points, starts, targets, slack, gates=None):
    free = numpy.ones(len(points), dtype=bool)
    tails = [numpy.array(start, dtype=float) for start in starts]
    orders = [[] for _ in starts]
    filled = [0] * len(starts)
    nearest = [None] * len(starts)
    remaining = len(points)
    if sum(targets) != remaining:
        sys.exit(f"scan_stitch: targets add up to {sum(targets)} for {remaining} flops")

    tail_gates = [None] * len(starts)

    def closest(segment):
        offsets = points - tails[segment]
        distance = numpy.abs(offsets[:, 0]) + numpy.abs(offsets[:, 1])
        if gates is not None and tail_gates[segment] is not None:
            distance = distance + GATE_PENALTY * (gates != tail_gates[segment])
        distance[~free] = math.inf
        pick = int(numpy.argmin(distance))
        return float(distance[pick]), pick

    while remaining:
        open_segments = [index for index in range(len(starts)) if filled[index] < targets[index]]
        lowest = min(filled[index] / targets[index] for index in open_segments)
        best = None
        for index in open_segments:
            if filled[index] / targets[index] > lowest + slack:
                continue
            if nearest[index] is None or not free[nearest[index][1]]:
                nearest[index] = closest(index)
            if best is None or nearest[index][0] < best[1][0]:
                best = (index, nearest[index])
        segment, (_, pick) = best
        free[pick] = False
        orders[segment].append(pick)
        tails[segment] = points[pick]
        if gates is not None:
            tail_gates[segment] = gates[pick]
        nearest[segment] = None
        filled[segment] += 1
        remaining -= 1
    return orders


# LONG HOPS
# A flop that leaves a long hop on both sides is taken out and put back where it adds the least,
# within its own segment, so that segment lengths stay as they are.

def hop_length(points, first, second):
    return abs(points[first][0] - points[second][0]) + abs(points[first][1] - points[second][1])


def relocate(points, order, start):
    changed = True
    rounds = 0
    while changed and rounds < 20:
        changed = False
        rounds += 1
        for position in range(len(order)):
            before = points[order[position - 1]] if position else start
            after = points[order[position + 1]] if position + 1 < len(order) else None
            here = points[order[position]]
            cost = abs(here[0] - before[0]) + abs(here[1] - before[1])
            if after is not None:
                cost += abs(here[0] - after[0]) + abs(here[1] - after[1])
                cost -= abs(after[0] - before[0]) + abs(after[1] - before[1])
            best_gain = 1e-6
            best_slot = None
            rest = order[:position] + order[position + 1:]
            for slot in range(1, len(rest)):
                left = points[rest[slot - 1]]
                right = points[rest[slot]]
                added = (abs(here[0] - left[0]) + abs(here[1] - left[1]) +
                         abs(here[0] - right[0]) + abs(here[1] - right[1]) -
                         abs(left[0] - right[0]) - abs(left[1] - right[1]))
                if cost - added > best_gain:
                    best_gain = cost - added
                    best_slot = slot
            if best_slot is not None and cost > HOP_LIMIT:
                flop = order[position]
                order[:] = rest[:best_slot] + [flop] + rest[best_slot:]
                changed = True
    return order


def two_opt(points, order, start, passes=3):
    # Reverse a stretch wherever that shortens the two hops at its ends
    path = [None] + list(order)

    def location(index):
        return start if path[index] is None else points[path[index]]

    for _ in range(passes):
        improved = False
        for first in range(0, len(path) - 2):
            a = location(first)
            b = location(first + 1)
            for second in range(first + 2, min(len(path) - 1, first + 60)):
                c = location(second)
                d = location(second + 1)
                old = abs(a[0] - b[0]) + abs(a[1] - b[1]) + abs(c[0] - d[0]) + abs(c[1] - d[1])
                new = abs(a[0] - c[0]) + abs(a[1] - c[1]) + abs(b[0] - d[0]) + abs(b[1] - d[1])
                if new + 1e-6 < old:
                    path[first + 1:second + 1] = reversed(path[first + 1:second + 1])
                    b = location(first + 1)
                    improved = True
        if not improved:
            break
    return path[1:]


def move_blocks(points, order, start, limit=HOP_LIMIT, longest_block=120):
    # A stretch reached or left by a long hop is cut out and put back, either way round, between two
    # flops where every new hop is short
    def where(path, index):
        return start if index < 0 else points[path[index]]

    def hop(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    for _ in range(40):
        path = list(order)
        long_hops = [index for index in range(len(path)) if hop(where(path, index - 1), where(path, index)) > limit]
        if not long_hops:
            break
        done = False
        for cut in long_hops:
            blocks = [(cut, cut + length) for length in range(1, longest_block) if cut + length <= len(path)]
            blocks += [(cut - length, cut) for length in range(1, longest_block) if cut - length >= 0]
            for first, last in blocks:
                block = path[first:last]
                rest = path[:first] + path[last:]
                joined = hop(where(rest, first - 1), where(rest, first)) if first < len(rest) else 0.0
                if joined > limit:
                    continue
                for slot in range(0, len(rest) + 1):
                    left = where(rest, slot - 1)
                    right = where(rest, slot) if slot < len(rest) else None
                    for candidate in (block, block[::-1]):
                        head = points[candidate[0]]
                        tail = points[candidate[-1]]
                        if hop(left, head) > limit or (right is not None and hop(tail, right) > limit):
                            continue
                        inner = max((hop(points[a], points[b]) for a, b in zip(candidate, candidate[1:])), default=0.0)
                        if inner > limit:
                            continue
                        order[:] = rest[:slot] + candidate + rest[slot:]
                        done = True
                        break
                    if done:
                        break
                if done:
                    break
            if done:
                break
        if not done:
            break
    return order


def polish(points, order, start):
    order = two_opt(points, order, start)
    order = relocate(points, order, start)
    order = two_opt(points, order, start)
    return move_blocks(points, order, start)


# TOP REGIONS
# The hop out of a bank is exempt, because the bank's chain ends on its lockup latch, so a chain's
# top flops need not lie next to its bank. The flops are halved along the longer side of their
# spread, and the chains by their pins along the same side, until each chain has one region of
# exactly its length.

def split_regions(points, pins, targets):
    regions = [None] * len(targets)

    def split(members, chains):
        if len(chains) == 1:
            regions[chains[0]] = members
            return
        spread = points[members].max(axis=0) - points[members].min(axis=0)
        axis = int(spread[1] > spread[0])
        chains = sorted(chains, key=lambda chain: (pins[chain][axis], pins[chain][1 - axis], chain))
        half = len(chains) // 2
        count = sum(targets[chain] for chain in chains[:half])
        members = members[numpy.lexsort((members, points[members, 1 - axis], points[members, axis]))]
        split(members[:count], chains[:half])
        split(members[count:], chains[half:])

    split(numpy.arange(len(points)), list(range(len(targets))))
    return regions


# LINKED GROUPS
# Flops whose origins lie within LINK_LIMIT of one another, directly or through other flops, form
# one group. A path through a set of flops that falls into several groups must make a long hop
# between them, so each chain's region is made one group and the TAP's flops get a lockup latch
# between their groups.

def link_groups(points, link):
    """Groups of points joined by steps of at most link (Manhattan), the largest first."""
    if not len(points):
        return []
    distance = numpy.abs(points[:, None, :] - points[None, :, :]).sum(axis=2)
    group = -numpy.ones(len(points), dtype=int)
    count = 0
    for seed in range(len(points)):
        if group[seed] >= 0:
            continue
        group[seed] = count
        stack = [seed]
        while stack:
            here = stack.pop()
            joined = numpy.nonzero((distance[here] <= link) & (group < 0))[0]
            group[joined] = count
            stack.extend(int(index) for index in joined)
        count += 1
    groups = [numpy.nonzero(group == index)[0] for index in range(count)]
    return sorted(groups, key=lambda members: (-len(members), int(members[0])))


def connect_regions(points, regions, flat, link, balance):
    """The halving of split_regions can leave a few flops of a region beyond a gap that only a long
    hop crosses (6 flops of chain 9's region in run E2 lay 0.6 um from chain 12's and 51 um from
    the rest of their own). Such a stray group joins the region that holds the flop nearest to it,
    if that flop is linked to it and the flat lengths then stay within balance of the longest
    (the specification allows 2%). A group that stays, as chain 9's would on E2's placement (the
    lengths would lie 1.07% apart), is crossed by a lockup latch in its region's path. Returns the
    regions and the flat lengths."""
    regions = [[int(index) for index in region] for region in regions]
    flat = list(flat)
    owner = numpy.empty(len(points), dtype=int)
    for region, members in enumerate(regions):
        owner[members] = region
    tried = set()
    while True:
        strays = []
        for region, members in enumerate(regions):
            groups = link_groups(points[members], link)
            for group in groups[1:]:
                stray = [members[index] for index in group]
                if (region, tuple(sorted(stray))) not in tried:
                    strays.append((len(stray), region, stray))
        if not strays:
            break
        _, region, stray = min(strays)
        tried.add((region, tuple(sorted(stray))))
        others = numpy.nonzero(owner != region)[0]
        distance = numpy.abs(points[others][:, None, :] - points[stray][None, :, :]).sum(axis=2)
        nearest = numpy.unravel_index(int(distance.argmin()), distance.shape)
        if distance[nearest] > link:
            continue
        taker = int(owner[others[nearest[0]]])
        lengths = list(flat)
        lengths[region] -= len(stray)
        lengths[taker] += len(stray)
        if (max(lengths) - min(lengths)) / max(lengths) > balance:
            continue
        leaving = set(stray)
        regions[region] = [index for index in regions[region] if index not in leaving]
        regions[taker] += stray
        owner[stray] = taker
        flat = lengths
    return [numpy.array(members) for members in regions], flat


# REGION PATHS
# A region's path runs between two copies of a free node. Their hops cost the wire from the chain's
# entry and to its scan_out port, and neither is checked unless the entry is a flop, as the TDO flop
# is for the TCK flops. A hop over the limit costs LONG_HOP_COST more, which outweighs any length
# the moves below can save.

LONG_HOP_COST = 1000.0

# Pin to pin a hop can read a little longer than between origins, so one within PIN_MARGIN of the
# limit costs NEAR_LIMIT_COST more
PIN_MARGIN = 2.0
NEAR_LIMIT_COST = 100.0


def hop_costs(points, gates, entry, port, checked_entry):
    size = len(points)
    distance = numpy.abs(points[:, None, :] - points[None, :, :]).sum(axis=2)
    cost = numpy.zeros((size + 1, size + 1))
    cost[:size, :size] = (distance + LONG_HOP_COST * (distance > HOP_LIMIT)
                          + NEAR_LIMIT_COST * (distance > HOP_LIMIT - PIN_MARGIN))
    if gates is not None:
        cost[:size, :size] += GATE_PENALTY * (gates[:, None] != gates[None, :])
    head = numpy.abs(points - numpy.array(entry, dtype=float)).sum(axis=1)
    cost[size, :size] = head + (LONG_HOP_COST * (head > HOP_LIMIT) if checked_entry else 0.0)
    if port is not None:
        cost[:size, size] = numpy.abs(points - numpy.array(port, dtype=float)).sum(axis=1)
    return cost


def reverse_runs(cost, path):
    # Reverse a stretch wherever that lowers the cost of the two hops at its ends
    changed = False
    for _ in range(50):
        improved = False
        for first in range(len(path) - 3):
            a, b = path[first], path[first + 1]
            ends = path[first + 2:-1]
            nexts = path[first + 3:]
            delta = cost[a, ends] + cost[b, nexts] - cost[a, b] - cost[ends, nexts]
            pick = int(numpy.argmin(delta))
            if delta[pick] < -1e-6:
                last = first + 2 + pick
                path[first + 1:last + 1] = path[first + 1:last + 1][::-1].copy()
                improved = changed = True
        if not improved:
            break
    return changed


def move_runs(cost, path, longest_run=3):
    # A run of up to three flops is cut out and put back, either way round, where it costs less
    changed = False
    for _ in range(50):
        improved = False
        for length in range(1, longest_run + 1):
            first = 1
            while first + length < len(path):
                run = path[first:first + length]
                before, after = path[first - 1], path[first + length]
                saved = cost[before, run[0]] + cost[run[-1], after] - cost[before, after]
                rest = numpy.concatenate((path[:first], path[first + length:]))
                left, right = rest[:-1], rest[1:]
                forward = cost[left, run[0]] + cost[run[-1], right] - cost[left, right]
                backward = cost[left, run[-1]] + cost[run[0], right] - cost[left, right]
                forward[first - 1] = backward[first - 1] = math.inf
                slot_forward, slot_backward = int(numpy.argmin(forward)), int(numpy.argmin(backward))
                if min(forward[slot_forward], backward[slot_backward]) < saved - 1e-6:
                    if forward[slot_forward] <= backward[slot_backward]:
                        slot, piece = slot_forward, run
                    else:
                        slot, piece = slot_backward, run[::-1]
                    path[:] = numpy.concatenate((rest[:slot + 1], piece, rest[slot + 1:]))
                    improved = changed = True
                first += 1
        if not improved:
            break
    return changed


def route_region(points, gates, entry, port, checked_entry=False):
    size = len(points)
    cost = hop_costs(points, gates, entry, port, checked_entry)
    order = grow(points, [numpy.array(entry, dtype=float)], [size], 0.0, gates)[0]
    path = numpy.array([size] + order + [size])
    for _ in range(10):
        reversed_any = reverse_runs(cost, path)
        if not move_runs(cost, path) and not reversed_any:
            break
    return [int(index) for index in path[1:-1]]


def end_off_first_stage(points, order, names):
    """Moves a synchronizer's first stage off the end of a segment, to the slot that adds the least
    length with no hop over the limit, or else one place earlier."""
    if len(order) < 2 or not FIRST_STAGE.search(names[order[-1]]):
        return order
    flop, rest = order[-1], order[:-1]
    best = None
    for slot in range(1, len(rest)):
        left, right = rest[slot - 1], rest[slot]
        added = hop_length(points, left, flop) + hop_length(points, flop, right) - hop_length(points, left, right)
        if max(hop_length(points, left, flop), hop_length(points, flop, right)) > HOP_LIMIT - PIN_MARGIN:
            continue
        if not FIRST_STAGE.search(names[rest[-1]]) and (best is None or added < best[0]):
            best = (added, slot)
    if best is None:
        return rest[:-1] + [flop, rest[-1]]
    return rest[:best[1]] + [flop] + rest[best[1]:]


# PLAN
# The segments are grown with each slack and polished, and the draw with the fewest long hops wins

def count_long(points, order, start, limit=HOP_LIMIT):
    hops = [hop_length(points, order[index - 1], order[index]) for index in range(1, len(order))]
    if order:
        hops.append(abs(points[order[0]][0] - start[0]) + abs(points[order[0]][1] - start[1]))
    return sum(hop > limit for hop in hops), sum(hops)


def best_orders(points, starts, targets, gates=None):
    best = None
    for slack in FILL_SLACKS:
        orders = grow(points, starts, targets, slack, gates)
        orders = [polish(points, order, numpy.array(start, dtype=float)) for order, start in zip(orders, starts)]
        scores = [count_long(points, order, start) for order, start in zip(orders, starts)]
        score = (sum(item[0] for item in scores), sum(item[1] for item in scores))
        print(f"scan_stitch: slack {slack}: {score[0]} hops over {HOP_LIMIT:.0f} um, {score[1]:.0f} um in all")
        if best is None or score < best[0]:
            best = (score, orders)
    return best[1]


def plan(data):
    flops = data["flops"]
    level = data["level"]
    lines = []
    report = {"level": level, "chains": []}

    clk = [flop for flop in flops if flop["branch"] == "clk"]
    tck = [flop for flop in flops if flop["branch"] == "tck"]
    falling = [flop for flop in clk if flop["edge"] == "fall"]
    if falling:
        sys.exit(f"scan_stitch: {len(falling)} falling-edge flops on the clk branch, first {falling[0]['name']}")
    points = numpy.array([[flop["x"], flop["y"]] for flop in clk], dtype=float)
    gate_names = sorted({flop.get("gate", "clk") for flop in clk})
    gates = numpy.array([gate_names.index(flop.get("gate", "clk")) for flop in clk])

    if level == "esu_bank":
        chains = len(data["scan_in"])
        targets = bank_targets(len(clk), chains)
        starts = [data["scan_in"][index]["xy"] for index in range(chains)]
        orders = best_orders(points, starts, targets, gates)
        for index in range(chains):
            order = orders[index]
            lines.append(f"chain\t{index}")
            lines.append(f"in\tscan_in[{index}]")
            lines += [f"flop\t{clk[flop]['name']}" for flop in order]
            lines.append(f"latch\tscan_lockup_{index}\tclk")
            lines.append(f"out\tscan_out[{index}]")
            report["chains"].append({"chain": index, "flops": len(order), "latches": 1,
                                     "longest_hop_um": longest(points, order, starts[index])})
        return lines, report

    bank_lengths = data["bank_chain_lengths"]
    banks = len(data["banks"])
    flat, segments = top_targets(len(clk), len(tck), bank_lengths, banks)
    chains = len(flat)
    pins = [data["bank_scan_out"][chain]["xy"] for chain in range(chains)]

    # The TCK branch follows bank 0's first chain, whose closing latch lets the falling-edge flops
    # lead it as a full stage, and ends on a latch of its own ahead of chain 0's clk flops. Its flops
    # lie in more than one linked group where placement pulls some of them away (TDO, the start
    # toggle and the done synchronizer sat 45 um from the rest in run E2). Each group is then a
    # part of its own, entered across a lockup latch on the TCK branch: its falling-edge flops lead,
    # and the latch that closes the part before holds that part's last value through the high phase.
    tck_points = numpy.array([[flop["x"], flop["y"]] for flop in tck], dtype=float)
    tck_names = [flop["name"] for flop in tck]
    tck_parts = []
    if tck:
        entry = numpy.array(pins[0], dtype=float)
        remaining = link_groups(tck_points, LINK_LIMIT)
        while remaining:
            group = min(remaining, key=lambda members: float(numpy.abs(tck_points[members] - entry).sum(axis=1).min()))
            remaining = [members for members in remaining if members is not group]
            falling_tck = [int(index) for index in group if tck[index]["edge"] == "fall"]
            rising_tck = [int(index) for index in group if tck[index]["edge"] != "fall"]
            # The hop into a part comes from bank 0's pin or from a latch, so it is not checked
            if falling_tck:
                path = route_region(tck_points[falling_tck], None, entry, None)
                falling_tck = [falling_tck[index] for index in path]
            start = tck_points[falling_tck[-1]] if falling_tck else entry
            grown = route_region(tck_points[rising_tck], None, start, None, bool(falling_tck)) if rising_tck else []
            rising_tck = [rising_tck[index] for index in grown]
            if rising_tck:
                rising_tck = end_off_first_stage(tck_points, rising_tck, tck_names)
            else:
                falling_tck = end_off_first_stage(tck_points, falling_tck, tck_names)
            tck_parts.append(falling_tck + rising_tck)
            entry = tck_points[tck_parts[-1][-1]]
    tck_order = [flop for part in tck_parts for flop in part]

    # Each bank chain keeps the top's scan_in port as its driver, as in the RTL, so a chain is the
    # port, the bank's chain with its own closing latch, then the top flops of its own region. Chain
    # 0's region is entered from the TCK latch, which the stitch places on the last TCK flop.
    entries = list(pins)
    if tck_order:
        entries[0] = tck_points[tck_order[-1]].tolist()
    targets = [sum(segments[chain]) for chain in range(chains)]
    regions, flat = connect_regions(points, split_regions(points, pins, targets), flat, LINK_LIMIT, BALANCE_MARGIN)
    clk_names = [flop["name"] for flop in clk]

    # A group that no linked step reaches from any other region's flops (14 and 2 flops of the
    # column 2 aligner near the east edge in run E2, 30.6 and 46.2 um from the rest) is crossed by a
    # lockup latch: the region's path ends on its groups in turn, each entered from a latch that
    # the stitch places on the last flop before it, and the last goes on to the scan_out port.
    orders = []
    for chain, members in enumerate(regions):
        groups = [members[group] for group in link_groups(points[members], LINK_LIMIT)]
        parts = []
        entry, checked = entries[chain], False
        while groups:
            if parts:
                group = min(groups, key=lambda flops: float(numpy.abs(points[flops] - entry).sum(axis=1).min()))
            else:
                group = groups[0]
            groups = [flops for flops in groups if flops is not group]
            port = data["scan_out"][chain]["xy"] if not groups else None
            path = route_region(points[group], gates[group], entry, port, checked)
            parts.append(end_off_first_stage(points, [int(group[index]) for index in path], clk_names))
            entry = points[parts[-1][-1]]
        orders.append(parts)
    if any(len(parts) > 1 for parts in orders):
        print("scan_stitch: lockup latches across gaps in chains "
              + ", ".join(f"{chain} ({len(parts) - 1})" for chain, parts in enumerate(orders) if len(parts) > 1))
    hops = [hop_length(points, first, second) for parts in orders for order in parts
            for first, second in zip(order, order[1:])]
    hops += [hop_length(tck_points, first, second) for part in tck_parts for first, second in zip(part, part[1:])]
    print(f"scan_stitch: {sum(hop > HOP_LIMIT for hop in hops)} hops over {HOP_LIMIT:.0f} um, "
          f"{sum(hops):.0f} um in all")

    for chain in range(chains):
        bank, index = divmod(chain, len(bank_lengths))
        parts = orders[chain]
        order = [flop for part in parts for flop in part]
        lines.append(f"chain\t{chain}")
        lines.append(f"in\tscan_in[{chain}]")
        lines.append(f"bank\t{data['banks'][bank]}\t{index}")
        latches = 1
        longest_hop = max(longest(points, part, None) for part in parts)
        if chain == 0 and tck_order:
            for part_index, part in enumerate(tck_parts):
                lines += [f"flop\t{tck[flop]['name']}" for flop in part]
                last = part_index == len(tck_parts) - 1
                lines.append(f"latch\tscan_lockup_tck\ttck" if last else f"latch\tscan_lockup_tck_{part_index}\ttck")
                latches += 1
                longest_hop = max(longest_hop, longest(tck_points, part, None))
        for part_index, part in enumerate(parts):
            if part_index:
                lines.append(f"latch\tscan_lockup_gap_{chain}_{part_index}\tclk")
                latches += 1
            lines += [f"flop\t{clk[flop]['name']}" for flop in part]
        lines.append(f"out\tscan_out[{chain}]")
        top_flops = len(order) + (len(tck_order) if chain == 0 else 0)
        report["chains"].append({
            "chain": chain, "top_flops": top_flops, "flat_flops": top_flops + bank_lengths[index],
            "latches": latches, "target_flat_flops": flat[chain], "longest_hop_um": longest_hop})
    return lines, report


def longest(points, order, start):
    hops = [hop_length(points, order[index - 1], order[index]) for index in range(1, len(order))]
    if order and start is not None:
        hops.append(abs(points[order[0]][0] - start[0]) + abs(points[order[0]][1] - start[1]))
    return round(max(hops), 2) if hops else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops")
    parser.add_argument("plan")
    parser.add_argument("report")
    args = parser.parse_args()
    with open(args.flops) as handle:
        data = json.load(handle)
    lines, report = plan(data)
    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    hops = [chain["longest_hop_um"] for chain in report["chains"]]
    print(f"scan_stitch: {len(report['chains'])} chains planned, longest hop {max(hops):.1f} um (Manhattan, cell origins)")


if __name__ == "__main__":
    main()
