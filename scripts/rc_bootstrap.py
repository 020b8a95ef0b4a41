#!/usr/bin/env python3
import argparse
import math
import sys

import numpy

UNITS = {"FF": 1.0, "PF": 1000.0, "NF": 1.0e6}


class CannotRun(Exception):
    pass


# the SPEF escapes the hierarchy dots that the database leaves bare
def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not lines:
        raise CannotRun(f"{path} is empty")
    header = lines[0].split()
    if header[:3] != ["net", "R_ohm", "C_fF"] or len(header) < 4:
        raise CannotRun(f"{path} does not start with the net table header: {lines[0]}")
    names = []
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(header):
            raise CannotRun(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line}")
        try:
            rows.append([float(field) for field in fields[1:]])
        except ValueError:
            raise CannotRun(f"{path} line {number} is not numeric: {line}")
        names.append(fields[0])
    if not rows:
        raise CannotRun(f"{path} holds no net")
    table = numpy.array(rows)
    return names, header[3:], table[:, 2:], table[:, 1]


def read_spef(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    scale = None
    names = {}
    totals = {}
    in_map = False
    open_net = None
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    raise CannotRun(f"unparsed unit in {path}: {line.strip()}")
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
                else:
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                if open_net is not None:
                    raise CannotRun(f"net {open_net} in {path} has no *END")
                fields = line.split()
                if len(fields) != 3:
                    raise CannotRun(f"unparsed line in {path}: {line.strip()}")
                open_net = names.get(fields[1], plain(fields[1]))
                try:
                    totals[open_net] = float(fields[2])
                except ValueError:
                    raise CannotRun(f"unparsed line in {path}: {line.strip()}")
            elif line.startswith("*END"):
                open_net = None
    if scale is None:
        raise CannotRun(f"{path} has no *C_UNIT")
    if open_net is not None:
        raise CannotRun(f"{path} ends inside net {open_net}")
    if not totals:
        raise CannotRun(f"{path} holds no net")
    return {name: value * scale for name, value in totals.items()}


def solve(matrix, values, weights=None):
    if weights is None:
        normal = matrix.T @ matrix
        right = matrix.T @ values
    else:
        normal = (matrix * weights[:, None]).T @ matrix
        right = (matrix * weights[:, None]).T @ values
    if numpy.linalg.matrix_rank(normal) < normal.shape[0]:
        return None
    return numpy.linalg.solve(normal, right)


def percentiles(draws):
    return numpy.percentile(draws, [5, 50, 95], axis=0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="net table written by the RC correlation")
    parser.add_argument("--spef", required=True, help="SPEF of the same routed database")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--draws", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--share", type=float, default=0.30, help="least share of a net's wire on the layer")
    parser.add_argument("--values", default="0.1334 0.1418", help="per-um capacitances to hold against the fit")
    parser.add_argument("--limit", type=float, default=5.0)
    args = parser.parse_args()

    try:
        names, columns, matrix, capacitance = read_nets(args.nets)
        spef = read_spef(args.spef)
    except CannotRun as error:
        print(f"rc bootstrap: FAIL (cannot run: {error})")
        sys.exit(2)
    if args.layer not in columns:
        print(f"rc bootstrap: FAIL (cannot run: no {args.layer} column in {args.nets})")
        sys.exit(2)
    layer = columns.index(args.layer)
    metals = [index for index, name in enumerate(columns) if name.startswith("M")]
    count = len(names)

    # both extractions must describe the same nets
    missing = [name for name in names if plain(name) not in spef]
    if missing:
        print(f"rc bootstrap: FAIL (cannot run: {len(missing)} of {count} nets not in {args.spef}, first {missing[0]})")
        sys.exit(2)
    from_spef = numpy.array([spef[plain(name)] for name in names])
    relative = numpy.abs(from_spef - capacitance) / numpy.maximum(capacitance, 1e-9)
    print(f"{count} nets; SPEF against the net table: largest difference {100 * relative.max():.3f}%, "
          f"sum {from_spef.sum():.1f} fF against {capacitance.sum():.1f} fF")
    if relative.max() > 0.01:
        print(f"rc bootstrap: FAIL (cannot run: {args.spef} and {args.nets} differ by up to {100 * relative.max():.1f}%)")
        sys.exit(2)

    # fit on every net, as the check makes it
    full = solve(matrix, capacitance)
    if full is None:
        print("rc bootstrap: FAIL (cannot run: the fit on every net is singular)")
        sys.exit(2)
    residual = capacitance - matrix @ full
    normal_inverse = numpy.linalg.inv(matrix.T @ matrix)
    sigma = math.sqrt(residual @ residual / (count - len(columns)))
    plain_error = sigma * numpy.sqrt(numpy.diag(normal_inverse))
    sandwich = normal_inverse @ ((matrix * residual[:, None] ** 2).T @ matrix) @ normal_inverse
    robust_error = numpy.sqrt(numpy.diag(sandwich))
    print(f"residual RMS over RMS value {100 * math.sqrt(residual @ residual / (capacitance @ capacitance)):.1f}%")

    # resampled nets
    generator = numpy.random.default_rng(args.seed)
    draws = []
    singular = 0
    for _ in range(args.draws):
        weights = numpy.bincount(generator.integers(0, count, count), minlength=count).astype(float)
        result = solve(matrix, capacitance, weights)
        if result is None:
            singular += 1
            continue
        draws.append(result)
    if singular:
        print(f"rc bootstrap: FAIL (cannot run: {singular} of {args.draws} resampled fits are singular)")
        sys.exit(2)
    draws = numpy.array(draws)
    low, middle, high = percentiles(draws)
    print(f"bootstrap over nets, {args.draws} draws, seed {args.seed}; metals in fF/um, vias in fF each")
    print(f"{'column':6} {'fit':>8} {'p5':>8} {'p50':>8} {'p95':>8} {'half 90%':>9} {'se':>8} {'se robust':>9}")
    for index, name in enumerate(columns):
        half = 100 * (high[index] - low[index]) / 2 / full[index] if full[index] else float("nan")
        print(f"{name:6} {full[index]:8.4f} {low[index]:8.4f} {middle[index]:8.4f} {high[index]:8.4f} "
              f"{half:8.1f}% {plain_error[index]:8.4f} {robust_error[index]:9.4f}")

    # nets that carry most of their wire on the layer
    wire = matrix[:, metals].sum(axis=1)
    share = numpy.divide(matrix[:, layer], wire, out=numpy.zeros(count), where=wire > 0)
    chosen = share >= args.share
    used = matrix[:, layer] > 0
    print(f"{args.layer} is used by {used.sum()} nets with {matrix[:, layer].sum():.1f} um; "
          f"{chosen.sum()} nets have at least {100 * args.share:.0f}% of their wire on it "
          f"({matrix[chosen, layer].sum():.1f} um)")
    subset = matrix[chosen]
    kept = [index for index in range(len(columns)) if subset[:, index].any()]
    local = solve(subset[:, kept], capacitance[chosen])
    if local is None:
        print(f"rc bootstrap: FAIL (cannot run: the fit on the {chosen.sum()} chosen nets is singular)")
        sys.exit(2)
    local_residual = capacitance[chosen] - subset[:, kept] @ local
    local_spread = numpy.percentile(local_residual / capacitance[chosen], [5, 50, 95])
    print(f"fit on those nets alone, {len(kept)} columns: " +
          " ".join(f"{columns[index]} {value:.4f}" for index, value in zip(kept, local)))
    print(f"  residual RMS over RMS value {100 * math.sqrt(local_residual @ local_residual / (capacitance[chosen] @ capacitance[chosen])):.1f}%, "
          f"per net p5/p50/p95 {100 * local_spread[0]:+.1f}% {100 * local_spread[1]:+.1f}% {100 * local_spread[2]:+.1f}%")

    # same nets, every other column held at the fit on every net
    others = [index for index in range(len(columns)) if index != layer]
    rest = capacitance[chosen] - subset[:, others] @ full[others]
    alone = (subset[:, layer] @ rest) / (subset[:, layer] @ subset[:, layer])
    alone_residual = rest - subset[:, layer] * alone
    print(f"fit on those nets with the other columns held: {args.layer} {alone:.4f}, residual RMS over RMS value "
          f"{100 * math.sqrt(alone_residual @ alone_residual / (capacitance[chosen] @ capacitance[chosen])):.1f}%")
    full_spread = numpy.percentile(residual[used] / capacitance[used], [5, 50, 95])
    print(f"residual of the fit on every net, over the {used.sum()} nets on {args.layer}: per net p5/p50/p95 "
          f"{100 * full_spread[0]:+.1f}% {100 * full_spread[1]:+.1f}% {100 * full_spread[2]:+.1f}%")

    # resampled fit on the chosen nets alone
    chosen_count = int(chosen.sum())
    local_draws = []
    for _ in range(args.draws):
        weights = numpy.bincount(generator.integers(0, chosen_count, chosen_count), minlength=chosen_count).astype(float)
        result = solve(subset[:, kept], capacitance[chosen], weights)
        if result is not None:
            local_draws.append(result[kept.index(layer)])
    local_low, local_middle, local_high = numpy.percentile(local_draws, [5, 50, 95])
    print(f"  bootstrap of that fit, {len(local_draws)} of {args.draws} draws not singular: "
          f"{args.layer} p5 {local_low:.4f} p50 {local_middle:.4f} p95 {local_high:.4f}")

    # confounding, over the nets on the layer
    print(f"correlation of the {args.layer} column with the others over the {used.sum()} nets on {args.layer}, "
          f"and of the resampled {args.layer} coefficient with theirs")
    print(f"{'column':6} {'mean':>8} {'pearson':>8} {'uncentred':>9} {'coefficients':>12}")
    target = matrix[used, layer]
    for index, name in enumerate(columns):
        if index == layer:
            continue
        other = matrix[used, index]
        pearson = numpy.corrcoef(target, other)[0, 1] if other.std() > 0 else float("nan")
        norm = math.sqrt((target @ target) * (other @ other))
        uncentred = (target @ other) / norm if norm > 0 else float("nan")
        together = numpy.corrcoef(draws[:, layer], draws[:, index])[0, 1]
        print(f"{name:6} {other.mean():8.2f} {pearson:8.2f} {uncentred:9.2f} {together:12.2f}")
    scaled = matrix / numpy.sqrt((matrix ** 2).sum(axis=0))
    inflation = numpy.linalg.inv(scaled.T @ scaled)[layer, layer]
    print(f"variance inflation of {args.layer} in the fit on every net (uncentred): {inflation:.2f}")

    # nets that move the coefficient most
    leverage = numpy.einsum("ij,jk,ik->i", matrix, normal_inverse, matrix)
    influence = (matrix @ normal_inverse[:, layer]) * residual / (1 - leverage)
    print(f"nets whose removal moves {args.layer} most:")
    for index in numpy.argsort(-numpy.abs(influence))[:5]:
        print(f"  {names[index]:24} {args.layer} {matrix[index, layer]:7.2f} um of {wire[index]:7.2f} um, "
              f"C {capacitance[index]:.3f} fF, residual {residual[index]:+.3f} fF, {args.layer} moves {-influence[index]:+.4f}")

    # values held against the fit and its interval
    print(f"{args.layer} values against the fit, difference as the check gives it (value - fit) / fit")
    for text in args.values.split():
        value = float(text)
        within = numpy.mean(numpy.abs(value - draws[:, layer]) / draws[:, layer] * 100 <= args.limit)
        print(f"  {value:.4f}: fit {100 * (value - full[layer]) / full[layer]:+.1f}%, "
              f"p5 {100 * (value - low[layer]) / low[layer]:+.1f}%, p95 {100 * (value - high[layer]) / high[layer]:+.1f}%, "
              f"within {args.limit:.0f}% in {100 * within:.0f}% of draws; passes for a fit from "
              f"{value / (1 + args.limit / 100):.4f} to {value / (1 - args.limit / 100):.4f}")
    print("rc bootstrap: done")


if __name__ == "__main__":
    main()
