#!/usr/bin/env python3
"""Sites of the spare cell groups: a greedy cover of the registers."""
import heapq
import sys

import numpy as np


def read_plan(path):
    plan = {"row": [], "obstacle": [], "register": []}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        key, values = fields[0], fields[1:]
        if key in ("reach", "cluster_width", "cluster_height", "step"):
            plan[key] = float(values[0])
        elif key in plan and len(values) in (2, 4):
            plan[key].append([float(value) for value in values])
        else:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    for key in ("reach", "cluster_width", "cluster_height", "step"):
        if key not in plan:
            sys.exit(f"{path}: no {key}")
    if not plan["register"] or not plan["row"]:
        sys.exit(f"{path}: no registers or no rows")
    return plan


def inside_rows(rows, x0, y0, x1, y1):
    # Each row segment under the cluster must hold it from end to end, and
    # together they must cover its height.
    under = (rows[:, 1] < y1) & (rows[:, 3] > y0) & (rows[:, 0] < x1) & (rows[:, 2] > x0)
    if not under.any():
        return False
    segments = rows[under]
    if np.any((segments[:, 0] > x0) | (segments[:, 2] < x1)):
        return False
    covered = (np.minimum(segments[:, 3], y1) - np.maximum(segments[:, 1], y0)).sum()
    return covered >= (y1 - y0) - 1e-6


def candidates(plan):
    rows = np.array(plan["row"])
    obstacles = np.array(plan["obstacle"]) if plan["obstacle"] else np.zeros((0, 4))
    width = plan["cluster_width"]
    height = plan["cluster_height"]
    sites = []
    x_start, x_stop = rows[:, 0].min(), rows[:, 2].max()
    row_bottoms = np.unique(rows[:, 1])
    for y in row_bottoms[::max(1, int(plan["step"] / (rows[0, 3] - rows[0, 1])))]:
        for x in np.arange(x_start, x_stop - width, plan["step"]):
            box = (x, y, x + width, y + height)
            if len(obstacles) and np.any((obstacles[:, 0] < box[2]) & (obstacles[:, 2] > box[0]) &
                                         (obstacles[:, 1] < box[3]) & (obstacles[:, 3] > box[1])):
                continue
            if inside_rows(rows, *box):
                sites.append((x, y))
    return np.array(sites)


def cover(plan, sites):
    registers = np.array(plan["register"])
    # The group's farthest cell sits a cluster's size from its site, so the
    # cover radius leaves that much of the reach.
    radius = plan["reach"] - plan["cluster_width"] - plan["cluster_height"] - 2.0
    centers = sites + np.array([plan["cluster_width"] / 2, plan["cluster_height"] / 2])
    reach_sets = []
    for center in centers:
        distance = np.abs(registers - center).sum(axis=1)
        reach_sets.append(np.nonzero(distance <= radius)[0])
    reachable = np.zeros(len(registers), dtype=bool)
    for members in reach_sets:
        reachable[members] = True
    if not reachable.all():
        lost = registers[~reachable]
        sys.exit(f"{len(lost)} registers have no site within {radius:.1f} um, first at {lost[0][0]:.1f} {lost[0][1]:.1f}")

    covered = np.zeros(len(registers), dtype=bool)
    heap = [(-len(members), index) for index, members in enumerate(reach_sets)]
    heapq.heapify(heap)
    chosen = []
    while not covered.all():
        gain, index = heapq.heappop(heap)
        fresh = int((~covered[reach_sets[index]]).sum())
        if fresh != -gain:
            heapq.heappush(heap, (-fresh, index))
            continue
        chosen.append(index)
        covered[reach_sets[index]] = True
    return [tuple(sites[index]) for index in chosen], radius


def main():
    plan_file, sites_file = sys.argv[1:3]
    plan = read_plan(plan_file)
    sites = candidates(plan)
    if len(sites) == 0:
        sys.exit("no free site for a spare group")
    chosen, radius = cover(plan, sites)
    # West to east, then south to north, so that group numbers read like a map
    chosen.sort(key=lambda site: (round(site[1] / 40.0), site[0]))
    with open(sites_file, "w") as file:
        for x, y in chosen:
            file.write(f"{x:.3f} {y:.3f}\n")
    print(f"{len(chosen)} groups cover {len(plan['register'])} registers within {radius:.1f} um "
          f"of a group's corner, from {len(sites)} free sites")


if __name__ == "__main__":
    main()
