#!/usr/bin/env python3
"""Ratio tables of the ambiguity rule from the bench's ratio logs (+ratio_log)."""

import argparse
import glob
import math
import os
import re
import sys

PERIODIC = ("grating", "bars", "bw_grating", "sine_grating")


def read_logs(folder, partial):
    """RATIO lines of every run log in folder, each with the run it came from."""
    thirds = []
    failed = []
    logs = sorted(glob.glob(os.path.join(folder, "run.*.log")))
    if not logs:
        sys.exit(f"ratio_table: no run logs in {folder}")
    for path in logs:
        run = os.path.basename(path)[len("run."):-len(".log")]
        text = open(path).read()
        if not re.search(r"^BENCH PASS$", text, re.M):
            if not partial:
                sys.exit(f"ratio_table: {path} does not end in BENCH PASS")
            failed.append(run)
        for line in text.splitlines():
            if not line.startswith("RATIO "):
                continue
            fields = dict(item.split("=", 1) for item in line.split()[1:])
            fields["run"] = run
            fields["sums"] = [int(value) for value in fields["sums"].split(",")]
            fields.setdefault("outside", "0")
            for key in ("lags", "pair", "offset", "third", "lstar", "lag", "true_lag", "outside", "since_write",
                        "corr_nl", "peak"):
                fields[key] = int(fields[key])
            fields["ratio"] = 0.0 if fields["ratio"] == "none" else float(fields["ratio"])
            fields["period"] = None if fields["period"] == "none" else float(fields["period"])
            thirds.append(fields)
    return logs, thirds, failed


def kind(content):
    parts = content.split("/")
    if len(parts) > 1 and parts[0] != parts[1]:
        return "transition"
    name = parts[0].split(":")[0]
    return name if name in PERIODIC else "ordinary"


def peaks_in_window(third):
    """Peaks of a periodic third whose nearest lag lies in the window, from its true lag."""
    lags = third["lags"]
    period = third["period"]
    if not period:
        return 0
    centre = lags / 2 + third["true_lag"] / 256
    if third["content"].startswith("bars:"):
        reach = int(third["content"].split(":")[1]) - 1
    else:
        reach = int(lags / period) + 2
    return sum(1 for k in range(-reach, reach + 1) if -0.5 <= centre + k * period < lags - 0.5)


def aliases_in_window(third):
    return peaks_in_window(third) >= 2


def category(third, medians):
    """Why an ordinary third reads a high ratio: a pair that the chip's expected residual puts
    outside the window, a true lag more than half a point from the pairing, a write of GAIN or
    PHASE_OFFSET in use from its pair or one of the two before, CORR_NL at its limit, a peak below
    a quarter of the median of its run and content, or none of these."""
    if third["outside"]:
        return "pair outside the window"
    if abs(third["true_lag"]) > 128:
        return "away from the pairing, true lag beyond half a point"
    since = third["since_write"]
    if since == 0:
        return "transient, first pair at a new GAIN or PHASE_OFFSET"
    if 0 < since <= 2:
        return f"transient, {since} pair{'s' if since > 1 else ''} after a new GAIN or PHASE_OFFSET"
    if abs(third["corr_nl"]) >= 32767:
        return "CORR_NL saturated"
    if third["peak"] < medians[(third["run"], third["content"])] / 4:
        return "weak peak"
    return "other"


def neighbour_sum(third):
    """(a + c) / b of the third's peak b and its neighbours a and c"""
    sums = third["sums"]
    lstar = third["lstar"]
    return (sums[lstar - 1] + sums[lstar + 1]) / sums[lstar]


def alternates(third):
    """The alternation test of the ambiguity rule: 128 * b < 37 * (2b - a - c)"""
    sums = third["sums"]
    lstar = third["lstar"]
    a, b, c = sums[lstar - 1], sums[lstar], sums[lstar + 1]
    return b > 0 and 128 * b < 37 * (2 * b - a - c)


def held(third, threshold):
    return third["ratio"] >= threshold or alternates(third)


def where(third):
    return f"{third['run']}, pair {third['pair']}, third {third['third']}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def level_section(lags, folder, logs, thirds, failed, threshold):
    out = []
    title = f"LAGS = {lags}"
    out += [title, "-" * len(title), ""]
    out.append(f"From {len(logs)} runs in {folder}, {len(thirds)} thirds that pass the three rules of 2.0.")
    if failed:
        out.append(f"Runs that failed, counted up to their failure: {', '.join(failed)}.")
    out.append("")

    # Ordinary content, by run
    ordinary = [third for third in thirds if kind(third["content"]) == "ordinary"]
    if not ordinary:
        sys.exit(f"ratio_table: no ordinary content at LAGS = {lags}")
    rows = []
    for run in sorted({third["run"] for third in ordinary}):
        own = [third for third in ordinary if third["run"] == run]
        top = max(own, key=lambda third: third["ratio"])
        middle = [third for third in own if third["third"] == 1]
        middle_top = f"{max(third['ratio'] for third in middle):.4f}" if middle else "none"
        rows.append([run, len(own), sum(1 for third in own if third["second"] != "none"),
                     f"{top['ratio']:.4f}", f"{top['content']}, pair {top['pair']}, third {top['third']}",
                     f"{top['peak'] / 1e6:.1f}", middle_top])
    out += ["Ordinary content, largest S2 / S[l*] of each run, with the peak sum S[l*] of that third "
            "and the largest ratio in third 1:", ""]
    out += table(["Run", "Thirds", "With S2", "Largest ratio", "Where", "S[l*] (1e6)", "Third 1"], rows)
    out.append("")
    ratios = sorted(third["ratio"] for third in ordinary)
    out.append(f"Ordinary thirds: {len(ratios)}, ratio at the 95th percentile {percentile(ratios, 95):.4f}, "
               f"at the 99th {percentile(ratios, 99):.4f}.")
    out.append("")

    # Every ordinary third above the recommended ratio
    medians = {}
    for key in {(third["run"], third["content"]) for third in ordinary}:
        peaks = sorted(third["peak"] for third in ordinary if (third["run"], third["content"]) == key)
        medians[key] = peaks[len(peaks) // 2]
    high = sorted((third for third in ordinary if third["ratio"] >= threshold), key=lambda third: -third["ratio"])
    rows = [[third["run"], third["content"], third["pair"], third["third"], f"{third['peak'] / 1e6:.1f}",
             f"{medians[(third['run'], third['content'])] / 1e6:.1f}", f"{third['ratio']:.4f}",
             category(third, medians)]
            for third in high]
    out += [f"Ordinary thirds at or above the recommended ratio {threshold}, with S[l*] and the median "
            "S[l*] of the thirds of the same run and content. A transient third is in the first pair "
            "at a new GAIN or PHASE_OFFSET or one of the two after it, and a weak peak is below a "
            "quarter of that median:", ""]
    if rows:
        out += table(["Run", "Content", "Pair", "Third", "S[l*] (1e6)", "Median (1e6)", "Ratio", "Category"], rows)
    else:
        out.append("None.")
    out.append("")
    settled = [third for third in ordinary if category(third, medians) in ("weak peak", "other")]
    if not settled:
        sys.exit(f"ratio_table: no ordinary third at the pairing at LAGS = {lags}")
    marked = [third for third in ordinary if alternates(third)]
    rows = [[name, sum(1 for third in marked if category(third, medians) == name),
             sum(1 for third in marked if category(third, medians) == name and third["third"] == 1)]
            for name in sorted({category(third, medians) for third in marked})]
    out += ["Ordinary thirds that the alternation test marks (128 * b < 37 * (2b - a - c), with a and c "
            "the neighbours of the peak b), by category:", ""]
    if rows:
        out += table(["Category", "Thirds", "Of them third 1"], rows)
    else:
        out.append("None.")
    out.append("")
    settled_middle = [third for third in settled if third["third"] == 1]
    if settled_middle:
        low = min(settled_middle, key=neighbour_sum)
        out.append(f"Smallest (a + c) / b of an ordinary third 1 at the pairing: {neighbour_sum(low):.3f} "
                   f"({low['content']}, {where(low)}); the test marks below -128/37 + 2 = -1.459.")
        out.append("")
    ordinary_top = max(settled, key=lambda third: third["ratio"])
    ordinary_middle = max((third for third in settled if third["third"] == 1), key=lambda third: third["ratio"])
    if settled:
        top = max(settled, key=lambda third: third["ratio"])
        out.append(f"Largest ratio of an ordinary third at the pairing that is neither transient nor with "
                   f"CORR_NL saturated: {top['ratio']:.4f} ({top['content']}, {where(top)}), "
                   f"{threshold - top['ratio']:.4f} below the recommended ratio. The lags run steps "
                   f"PHASE_OFFSET every two pairs, so its thirds count as transient or away from the "
                   f"pairing; its largest ratio is in the table of runs above.")
        out.append("")
    strong = [third for third in ordinary if third["peak"] >= 20e6]
    if strong:
        top = max(strong, key=lambda third: third["ratio"])
        out.append(f"Largest ratio of an ordinary third with S[l*] >= 2 * 10^7: {top['ratio']:.4f} "
                   f"({where(top)}, S[l*] {top['peak'] / 1e6:.1f} * 10^6, {category(top, medians)}).")
        out.append("")

    # Gratings, by period
    gratings = [third for third in thirds if kind(third["content"]) == "grating"]
    rows = []
    grating_low = None
    grating_middle = None
    grating_unheld = []
    for points in sorted({int(third["content"].split(":")[1]) for third in gratings}):
        own = [third for third in gratings if int(third["content"].split(":")[1]) == points]
        row = [points, len(own)]
        for position in ((1,), (0, 2)):
            seen = [third for third in own if aliases_in_window(third) and third["third"] in position]
            if seen:
                low = min(seen, key=lambda third: third["ratio"])
                row += [len(seen), f"{low['ratio']:.4f}", f"{low['run']}, pair {low['pair']}, third {low['third']}"]
                if points <= lags // 2 and (grating_low is None or low["ratio"] < grating_low["ratio"]):
                    grating_low = low
                if points <= lags // 2 and position == (1,) and \
                        (grating_middle is None or low["ratio"] < grating_middle["ratio"]):
                    grating_middle = low
            else:
                row += [0, "none", ""]
        single = [third for third in own if peaks_in_window(third) == 1]
        row += [len(single), f"{max(third['ratio'] for third in single):.4f}" if single else "none"]
        middle = [third for third in own if aliases_in_window(third) and third["third"] == 1]
        by_ratio = sum(1 for third in middle if third["ratio"] >= threshold)
        by_alternation = sum(1 for third in middle if third["ratio"] < threshold and alternates(third))
        row += [by_ratio, by_alternation, len(middle) - by_ratio - by_alternation,
                f"{max(neighbour_sum(third) for third in middle):.3f}" if middle else "none"]
        if points <= lags // 2:
            grating_unheld += [third for third in middle if not held(third, threshold)]
        rows.append(row)
    out += ["Gratings, by period at the line centre in points. The peaks of a third lie at its true lag "
            "and whole periods of that third from it, and two aliases lie in the window when two of "
            "them have their nearest lag in 0 to LAGS-1. The period of an outer third is its mean over "
            "the third, and it runs from about 1.1 to 3 times the centre's period across the third, so "
            "its aliases are smeared.", ""]
    out += table(["Period", "Thirds", "Third 1, two aliases", "Smallest ratio", "Where",
                  "Outer, two aliases", "Smallest ratio", "Where", "One peak only",
                  "Largest ratio, one peak", "Third 1 held by ratio", "By alternation alone",
                  "By neither", "Largest (a + c) / b, third 1"], rows)
    out.append("")
    out.append(f"Third 1 of gratings of period 2 to {lags // 2} with two aliases in the window that neither "
               f"the recommended ratio nor the alternation test holds: {len(grating_unheld)}"
               + (" (" + "; ".join(f"{third['content']}, {where(third)}, ratio {third['ratio']:.4f}"
                                   for third in grating_unheld) + ")." if grating_unheld else "."))
    out.append("")

    # Bar groups
    bars = [third for third in thirds if kind(third["content"]) == "bars"]
    rows = []
    for content in sorted({third["content"] for third in bars}):
        own = [third for third in bars if third["content"] == content and aliases_in_window(third)]
        middle = [third for third in own if third["third"] == 1]
        parts = content.split(":")
        count, spacing = parts[1], parts[2]
        if len(parts) > 3:
            count += f" (last at {parts[3]}%)"
        cells = [count, spacing, len(own)]
        for group in (middle, own):
            if group:
                cells.append(f"{min(t['ratio'] for t in group):.4f} to {max(t['ratio'] for t in group):.4f}")
            else:
                cells.append("none")
        rows.append(cells)
    if rows:
        out += ["Groups of evenly spaced bars, with two of the group's peaks (at the true lag and whole "
                "spacings from it, up to one less than the bars) in the window:", ""]
        out += table(["Bars", "Spacing", "Thirds", "Ratio, third 1", "Ratio, every third"], rows)
        out.append("")

    image = [third for third in thirds if kind(third["content"]) in ("bw_grating", "sine_grating")]
    if image:
        middle = [third for third in image if third["third"] == 1 and not third["outside"]]
        low = min(middle, key=lambda third: third["ratio"]) if middle else None
        held_middle = sum(1 for third in middle if held(third, threshold))
        text = (f"The black-and-white and sine gratings of the grating_hold, grating_reset_alias and "
                f"false_pair_grating runs are left out of both groups ({len(image)} thirds; third 1 held by "
                f"the ratio or the alternation test in {held_middle} of {len(middle)} pairs not outside")
        if low is not None:
            text += f", smallest ratio of third 1 in a pair not outside {low['ratio']:.4f} in {where(low)}"
        out += [text + ").", ""]

    transition = [third for third in thirds if kind(third["content"]) == "transition"]
    if transition:
        top = max(transition, key=lambda third: third["ratio"])
        out.append(f"Pairs whose forward and reverse lines differ in content are left "
                   f"out of both groups ({len(transition)} thirds, largest ratio {top['ratio']:.4f} in "
                   f"{where(top)}).")
        out.append("")

    # Margins
    if grating_middle is not None:
        out.append(f"Smallest ratio of third 1 on a grating of period 2 to {lags // 2}: "
                   f"{grating_middle['ratio']:.4f}, {grating_middle['ratio'] - threshold:.4f} above the "
                   f"recommended ratio.")
        out.append("")
    figures = {}
    for name, high, low in (("every third", ordinary_top, grating_low),
                            ("third 1", ordinary_middle, grating_middle)):
        out.append(f"{name.capitalize()}: largest ratio of ordinary content at the pairing {high['ratio']:.4f} "
                   f"({high['content']}, {where(high)}).")
        if low is None:
            out.append(f"No grating of period 2 to {lags // 2} showed two aliases in the window.")
            out.append("")
            continue
        out.append(f"{name.capitalize()}: smallest grating ratio, periods 2 to {lags // 2}, "
                   f"{low['ratio']:.4f} ({low['content']}, {where(low)}).")
        low_n = math.floor(128 * high["ratio"]) + 1
        high_n = math.floor(128 * low["ratio"])
        text = f"Margin {low['ratio'] - high['ratio']:.4f}"
        if low_n <= high_n:
            text += f", so N from {low_n} to {high_n} (R = N/128) separates the two groups."
        else:
            text += ", so no N separates the two groups."
        out += [text, ""]
        figures[name] = (high["ratio"], low["ratio"])
    return out, figures


def percentile(values, share):
    return values[min(len(values) - 1, int(len(values) * share / 100))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="folders of run logs, one per level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="", help="the command that made the logs, for the header")
    parser.add_argument("--partial", action="store_true", help="count failed runs up to their failure")
    parser.add_argument("--ratio", type=float, default=0.375, help="the recommended ratio")
    arguments = parser.parse_args()

    out = [".. Generated by scripts/ratio_table.py from the bench's ratio logs; do not edit.", ""]
    out += ["Ambiguity ratios", "================", ""]
    if arguments.command:
        out += [f"Logs made by ``{arguments.command}``.", ""]
    out += ["Each third that passes the three rules of 2.0 is listed by the bench with its largest "
            "secondary-peak sum S2 (doc/spec.rst, Peak pick). A third without S2 counts as ratio 0.", ""]
    summary = []
    for folder in arguments.folders:
        logs, thirds, failed = read_logs(folder, arguments.partial)
        levels = {third["lags"] for third in thirds}
        if len(levels) != 1:
            sys.exit(f"ratio_table: {folder} holds LAGS {sorted(levels)}")
        lags = levels.pop()
        section, figures = level_section(lags, folder, logs, thirds, failed, arguments.ratio)
        out += section
        summary.append((lags, figures))
    out += ["Both levels", "-----------", ""]
    for name in ("every third", "third 1"):
        pairs = [figures[name] for _, figures in summary if name in figures]
        if len(pairs) != len(summary):
            continue
        ordinary = max(pair[0] for pair in pairs)
        grating = min(pair[1] for pair in pairs)
        out.append(f"{name.capitalize()}: largest ordinary ratio {ordinary:.4f}, smallest grating ratio "
                   f"{grating:.4f}, margin {grating - ordinary:.4f}.")
        out.append("")
    with open(arguments.out, "w") as f:
        f.write("\n".join(out).rstrip() + "\n")


if __name__ == "__main__":
    main()
