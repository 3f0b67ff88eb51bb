#!/usr/bin/env python3
"""Fit the kit's wire capacitance layer by layer on both routed levels.

Reads the per-net tables that scripts/fit_layer_rc.tcl writes for each level
(each long net's global-route capacitance priced one layer at a time with the
extraction rules' own values, and its OpenRCX extraction), and solves one
least-squares problem over the nets of both levels together: a factor for each
layer that carries a share of the wire at both levels, so that the factors
times the rules' prices come nearest to the extraction net by net. A layer
with too little wire at either level takes the ratio of all extraction to all
rules' prices. Writes the factors, each level's totals and the error that the
factors leave on each level's total, for flow/kit/make_kit.tcl.

usage: fit_layers.py OUTPUT LEVEL=TABLE [LEVEL=TABLE ...]
"""

import csv
import subprocess
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# A layer is fitted on its own where it carries at least this share of the
# rules-priced capacitance at every level
LEAST_SHARE = 0.05


def fail(text):
    print(f"fit_layers: {text}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    """Rows of (prices by layer in pF, placement price in pF, extraction in pF)."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle)
        wanted = ["net"] + LAYERS + ["placement", "extracted"]
        if reader.fieldnames != wanted:
            fail(f"{path} has columns {reader.fieldnames}, not {wanted}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                prices = [float(row[layer]) * 1e12 for layer in LAYERS]
                placement = float(row["placement"]) * 1e12
                extracted = float(row["extracted"]) * 1e12
            except (TypeError, ValueError):
                fail(f"{path} line {number} is not a row of numbers")
            if min(prices) < 0 or placement < 0 or extracted <= 0:
                fail(f"{path} line {number} has a negative price or no extraction")
            rows.append((prices, placement, extracted))
    if not rows:
        fail(f"{path} has no nets")
    return rows


def solve(matrix, vector):
    """Solve a small dense system by Gaussian elimination with pivoting."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        if abs(rows[pivot][column]) < 1e-12:
            fail("the least-squares system is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                scale = rows[r][column] / rows[column][column]
                rows[r] = [a - scale * b for a, b in zip(rows[r], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def main():
    if len(sys.argv) < 3:
        fail("usage: fit_layers.py OUTPUT LEVEL=TABLE [LEVEL=TABLE ...]")
    output = sys.argv[1]
    levels = []
    for word in sys.argv[2:]:
        if "=" not in word:
            fail(f"{word} is not LEVEL=TABLE")
        level, path = word.split("=", 1)
        levels.append((level, path, read_table(path)))

    # Totals by level, and the layers that carry wire at every level
    totals = {}
    for level, _, rows in levels:
        layer_totals = [sum(prices[i] for prices, _, _ in rows) for i in range(len(LAYERS))]
        totals[level] = {
            "nets": len(rows),
            "layers": layer_totals,
            "priced": sum(layer_totals),
            "placement": sum(row[1] for row in rows),
            "extracted": sum(row[2] for row in rows),
        }
    fitted = [i for i in range(len(LAYERS))
              if all(totals[level]["layers"][i] >= LEAST_SHARE * totals[level]["priced"] for level, _, _ in levels)]
    if not fitted:
        fail("no layer carries enough wire at every level")
    common = sum(t["extracted"] for t in totals.values()) / sum(t["priced"] for t in totals.values())

    # Normal equations over every net of every level: the unfitted layers at
    # the common ratio, the fitted ones free
    size = len(fitted)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for _, _, rows in levels:
        for prices, _, extracted in rows:
            rest = extracted - common * sum(prices[i] for i in range(len(LAYERS)) if i not in fitted)
            x = [prices[i] for i in fitted]
            for a in range(size):
                right[a] += x[a] * rest
                for b in range(size):
                    normal[a][b] += x[a] * x[b]
    solution = solve(normal, right)
    factors = [common] * len(LAYERS)
    for index, value in zip(fitted, solution):
        if not 0.3 < value < 1.5:
            fail(f"{LAYERS[index]} fits at {value:.3f}, outside 0.3 to 1.5")
        factors[index] = value

    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    lines = [
        "# Wire capacitance fit of the kit setup, layer by layer, on the nets over 100 um of each routed level",
        f"# Generated by scripts/fit_layers.py at commit {commit} from scripts/fit_layer_rc.tcl's tables. Regenerate it, don't edit it.",
        f"# Layers fitted by least squares over the nets of all levels together: {' '.join(LAYERS[i] for i in fitted)}",
        f"# Other layers take the ratio of all extraction to all rules' prices, {common:.3f}",
    ]
    for level, _, _ in levels:
        t = totals[level]
        estimate = sum(f * c for f, c in zip(factors, t["layers"]))
        error = 100.0 * (estimate / t["extracted"] - 1.0)
        lines.append(f"level {level} nets {t['nets']} priced {t['priced']:.3f} placement {t['placement']:.3f} "
                     f"extracted {t['extracted']:.3f} fitted {estimate:.3f} error {error:+.2f}")
        lines.append(f"layers {level} " + " ".join(f"{LAYERS[i]} {t['layers'][i]:.3f}" for i in range(len(LAYERS))))
    for layer, factor in zip(LAYERS, factors):
        lines.append(f"fit {layer} {factor:.3f}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[2:]:
        print(line)
    print(f"fit_layers: wrote {output}")


if __name__ == "__main__":
    main()
