#!/usr/bin/env python3
# IR drop at 1.25 times the virus power

import argparse
import csv
import json
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
RAILS = ("VDD", "VSS")
POWER_RAILS = ("VDD",)
SUPPLY_V = 0.63
SCALE = 1.25
LIMIT_PCT = 3.0
LANE_MASTER = "vpu_lane"
DROP_TEXT = re.compile(r"^([-\d.eE+]+) % \(at most [-\d.eE+]+\), ([-\d.eE+]+) mV at (\S+) \(([-\d.eE+]+), ([-\d.eE+]+)\)$")


class Failure(Exception):
    pass


def say(text):
    print(f"ir_margin: {text}", flush=True)


# Sign-off figures

def read_level(folder, top):
    """Each rail's drop (percent of the supply, mV, worst instance) from one level's sign-off report."""
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} cannot be read ({error})") from None
    if report.get("top") != top:
        raise Failure(f"{path} is the report of {report.get('top')!r}, not {top}")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            raise Failure(f"{path} has no {name} check")
        if checks[name]["status"] in ("error", "n/a"):
            raise Failure(f"{path}: the {name} check did not run ({checks[name]['status']})")

    # The drop scales with the virus power at SS only.
    total = next((item for item in checks["power"]["items"] if item["name"] == "total"), None)
    if total is None or not re.search(r"on the run \S*test=virus\S*, mode \S+, corner SS$", total["text"]):
        raise Failure(f"{path}: the power is not the virus run at SS ({total and total['text']!r})")

    rails = {}
    for item in checks["ir"]["items"]:
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = DROP_TEXT.match(item["text"])
        if item["status"] == "error" or not match:
            raise Failure(f"{path}: {item['name']} cannot be read ({item['text']!r})")
        rails[rail] = {"pct": float(match[1]), "mv": float(match[2]), "instance": match[3]}
    if missing := [rail for rail in RAILS if rail not in rails]:
        raise Failure(f"{path}: no drop for {', '.join(missing)}")

    # Figures and rails must agree, and the share must be of the SS supply.
    figures = report.get("figures", {})
    for figure, key in (("ir_drop_pct", "pct"), ("ir_drop_mv", "mv")):
        if figure not in figures:
            raise Failure(f"{path} has no figure {figure}")
        worst = max(rails[rail][key] for rail in RAILS)
        if abs(figures[figure] - worst) > 0.01 * worst + 1e-6:
            raise Failure(f"{path}: {figure} = {figures[figure]:.5g}, but the worst rail gives {worst:.5g}")
    for rail in RAILS:
        if rails[rail]["pct"] > 0:
            supply = rails[rail]["mv"] / rails[rail]["pct"] / 10
            if abs(supply - SUPPLY_V) > 0.01 * SUPPLY_V:
                raise Failure(f"{path}: {rail} drop is a share of {supply:.3f} V, not of the SS supply {SUPPLY_V} V")
    return rails


def read_voltages(folder, rail, worst):
    """Drop in mV at each instance terminal of one rail, checked against the report's worst instance."""
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    names, points, drops = [], [], []
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        if rows.fieldnames != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{path}: unexpected columns {rows.fieldnames}")
        for number, row in enumerate(rows, 2):
            try:
                voltage = float(row["Voltage"])
                points.append((float(row["X location"]), float(row["Y location"])))
            except (TypeError, ValueError):
                raise Failure(f"{path} line {number} cannot be read: {row}") from None
            names.append(row["Instance"].replace("\\", ""))
            drops.append(1e3 * (SUPPLY_V - voltage if rail in POWER_RAILS else voltage))
    if not names:
        raise Failure(f"{path} has no rows")
    drops = np.array(drops)
    at_worst = [drop for name, drop in zip(names, drops) if name == worst["instance"]]
    if not at_worst or abs(max(at_worst) - worst["mv"]) > 0.006 * worst["mv"] + 1e-3:
        raise Failure(f"{path} does not give the report's {worst['mv']:.3g} mV at {worst['instance']}, so it belongs to "
                      "another run")
    return names, np.array(points), drops


def lane_origins(def_path):
    """Die size and the placement of every lane instance, from the cluster's DEF, in um."""
    if not def_path.is_file():
        raise Failure(f"{def_path} is missing")
    text = def_path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{def_path} has no UNITS line")
    die = re.search(r"^\s*DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise Failure(f"{def_path} has no rectangular DIEAREA from the origin")
    origins = {}
    pattern = rf"^\s*-\s+(\S+)\s+{LANE_MASTER}\b[^;]*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)"
    for name, x, y, orientation in re.findall(pattern, text, re.M | re.S):
        if orientation != "N":
            raise Failure(f"{def_path}: {name} is placed {orientation}, and the map handles R0 lanes only")
        origins[name.replace("\\", "")] = (int(x) / int(units[1]), int(y) / int(units[1]))
    if not origins:
        raise Failure(f"{def_path} places no {LANE_MASTER}")
    return (int(die[1]) / int(units[1]), int(die[2]) / int(units[1])), origins


# Map picture

RAMP = np.array([[0, 0, 96], [0, 64, 255], [0, 200, 200], [64, 220, 0], [255, 220, 0], [255, 64, 0], [200, 0, 0]], float)
EMPTY = (48, 48, 48)
OVER = (255, 0, 255)


def write_png(path, pixels):
    """An 8-bit RGB PNG, rows from the top."""
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(die, points, drops, limit_mv, pixel_um):
    """The worst drop in each pixel, gaps filled from neighbours, colour from 0 to the limit, and a scale bar."""
    columns = int(np.ceil(die[0] / pixel_um))
    rows = int(np.ceil(die[1] / pixel_um))
    column = np.clip((points[:, 0] / pixel_um).astype(int), 0, columns - 1)
    row = np.clip(rows - 1 - (points[:, 1] / pixel_um).astype(int), 0, rows - 1)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, row * columns + column, drops)
    grid = np.where(np.isinf(flat), np.nan, flat).reshape(rows, columns)

    # Fill pixels between cells from their neighbours, a few pixels at most
    for _ in range(3):
        padded = np.pad(grid, 1, constant_values=np.nan)
        near = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with np.errstate(all="ignore"):
            fill = np.where(np.all(np.isnan(near), axis=0), np.nan, np.nanmax(np.nan_to_num(near, nan=-np.inf), axis=0))
        grid = np.where(np.isnan(grid), fill, grid)

    # Colour by drop against the limit
    share = np.clip(np.nan_to_num(grid, nan=0.0) / limit_mv, 0, 1) * (len(RAMP) - 1)
    low = np.minimum(share.astype(int), len(RAMP) - 2)
    weight = (share - low)[..., None]
    pixels = RAMP[low] * (1 - weight) + RAMP[low + 1] * weight
    pixels[np.isnan(grid)] = EMPTY
    pixels[np.nan_to_num(grid, nan=0.0) > limit_mv] = OVER

    # Add a scale bar from 0 (bottom) to the limit (top)
    bar = np.zeros((rows, 12, 3))
    levels = np.linspace(len(RAMP) - 1, 0, rows)
    low = np.minimum(levels.astype(int), len(RAMP) - 2)
    bar[:, 4:] = (RAMP[low] * (1 - (levels - low)[:, None]) + RAMP[low + 1] * (levels - low)[:, None])[:, None, :]
    bar[:, :4] = EMPTY
    return np.concatenate([pixels, bar], axis=1)


# Judgement

def margin(lane_folder, cluster_folder, def_path, out_folder, pixel_um):
    limit_mv = LIMIT_PCT / 100 * SUPPLY_V * 1e3
    say(f"limit {LIMIT_PCT}% of {SUPPLY_V} V (SS) = {limit_mv:.2f} mV per rail at {SCALE} x the virus power")
    lane = read_level(lane_folder, "vpu_lane")
    cluster = read_level(cluster_folder, "vpu_cluster")
    die, origins = lane_origins(def_path)
    say(f"lanes {', '.join(sorted(origins))} from {def_path}")

    failed = []
    for rail in RAILS:
        say(f"{rail}: lane {lane[rail]['pct']:.4g}% ({lane[rail]['mv']:.3g} mV at {lane[rail]['instance']}), "
            f"top {cluster[rail]['pct']:.4g}% ({cluster[rail]['mv']:.3g} mV at {cluster[rail]['instance']}) at the virus power")
        total_mv = SCALE * (lane[rail]["mv"] + cluster[rail]["mv"])
        total_pct = SCALE * (lane[rail]["pct"] + cluster[rail]["pct"])
        verdict = "PASS" if total_pct <= LIMIT_PCT else "FAIL"
        # The levels' worst drops are added wherever they stand, which bounds every point of the map.
        say(f"{rail}: at {SCALE} x, lane {SCALE * lane[rail]['pct']:.4g}% + top {SCALE * cluster[rail]['pct']:.4g}% "
            f"= {total_pct:.4g}% ({total_mv:.3g} mV), limit {LIMIT_PCT}%: {verdict}")
        if verdict == "FAIL":
            failed.append(rail)

        # Map the rail: top cells with the top's drop, lane cells with their own drop on top of their lane's pins
        lane_names, lane_points, lane_drops = read_voltages(lane_folder, rail, lane[rail])
        top_names, top_points, top_drops = read_voltages(cluster_folder, rail, cluster[rail])
        at_pins = {}
        for name, drop in zip(top_names, top_drops):
            if name in origins:
                at_pins[name] = max(at_pins.get(name, drop), drop)
        if missing := sorted(origins.keys() - at_pins.keys()):
            raise Failure(f"{cluster_folder / 'ir' / f'{rail}.voltage.csv'} has no row for {', '.join(missing)}")
        points = [top_points] + [lane_points + origins[name] for name in sorted(origins)]
        drops = [top_drops] + [lane_drops + at_pins[name] for name in sorted(origins)]
        points, drops = np.concatenate(points), SCALE * np.concatenate(drops)
        image = out_folder / f"ir_{rail}_1p25x.png"
        write_png(image, draw_map(die, points, drops, limit_mv, pixel_um))
        worst = int(np.argmax(drops))
        say(f"{rail}: map {image} ({len(drops)} terminals), worst point {drops[worst]:.3g} mV at {SCALE} x at "
            f"({points[worst][0]:.1f}, {points[worst][1]:.1f}) um, scale 0 to {limit_mv:.2f} mV, magenta above")

    if failed:
        say(f"FAIL: {', '.join(failed)} above {LIMIT_PCT}% at {SCALE} x the virus power")
        return 1
    say(f"PASS: both rails within {LIMIT_PCT}% at {SCALE} x the virus power")
    return 0


def self_test(out_folder):
    """The good case passes, and each bad case fails for its own reason."""
    cases = ROOT / "tests/cases"
    expected = (("ir_pass", 0, "PASS: both rails"), ("ir_over", 1, "FAIL: VDD above"), ("ir_no_rail", 2, "no drop for VSS"))
    wrong = []
    for name, code, words in expected:
        say(f"self-test: case {name}, expecting exit {code} and {words!r}")
        folder = cases / name
        done = subprocess.run([sys.executable, __file__, "--lane", folder / "vpu_lane", "--cluster", folder / "vpu_cluster",
                               "--def", folder / "vpu_cluster.def", "--out", out_folder / name],
                              capture_output=True, text=True)
        print("".join(f"    {line}\n" for line in (done.stdout + done.stderr).splitlines()), end="", flush=True)
        if done.returncode != code or words not in done.stdout:
            say(f"self-test: case {name} gave exit {done.returncode}")
            wrong.append(name)
    if wrong:
        say(f"self-test FAIL: {', '.join(wrong)} did not give the expected verdict")
        return 1
    say(f"self-test PASS: {len(expected)} cases")
    return 0


def main_checked(lane, cluster, def_path, out_folder, pixel_um):
    out_folder.mkdir(parents=True, exist_ok=True)
    try:
        return margin(lane, cluster, def_path, out_folder, pixel_um)
    except Failure as error:
        say(f"ERROR: {error}")
    except (KeyError, TypeError) as error:
        say(f"ERROR: a report lacks {error!r}")
    return 2


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the cluster with lanes at 1.25 x the virus power")
    parser.add_argument("--lane", type=Path, default=ROOT / "build/signoff/vpu_lane")
    parser.add_argument("--cluster", type=Path, default=ROOT / "build/signoff/vpu_cluster")
    parser.add_argument("--def", dest="def_path", type=Path, default=ROOT / "build/vpu_cluster/final.def")
    parser.add_argument("--out", type=Path, default=ROOT / "build/power")
    parser.add_argument("--pixel-um", type=float, default=1.0)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.out / "ir_self_test")
    return main_checked(args.lane, args.cluster, args.def_path, args.out, args.pixel_um)


if __name__ == "__main__":
    sys.exit(main())
