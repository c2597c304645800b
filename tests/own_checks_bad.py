#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift_sim import CheckFailure, drivers_of, parse_netlist, source_of, write_netlist  # noqa: E402

PYTHON = sys.executable


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else f"\\{name} "


def reconnect(text, instance, pin, old_net, new_net):
    start = text.index(f" {verilog_name(instance)} (")
    end = text.index(");", start)
    block = text[start:end]
    pattern = re.compile(rf"\.{pin}\(\s*{re.escape(verilog_name(old_net).strip())}\s*\)")
    if len(pattern.findall(block)) != 1:
        raise RuntimeError(f"pin {pin} of {instance} is not on {old_net}")
    return text[:start] + pattern.sub(lambda _: f".{pin}({verilog_name(new_net)})", block) + text[end:]


# the flop after the core reset synchronizer's second stage takes the first stage's output instead
def skip_synchronizer_flop(netlist, bad):
    instances, _ = parse_netlist(netlist)
    stage = next(name for name in instances if name.startswith("u_core_reset.second_stage"))
    pins = instances[stage][1]
    following = [name for name, (_, other) in instances.items() if other.get("SCD") == pins["Q"]]
    if len(following) != 1:
        raise RuntimeError(f"no single scan flop follows {stage} directly")
    text = reconnect(netlist.read_text(), following[0], "SCD", pins["Q"], pins["SCD"])
    bad.write_text(text)
    return f"{following[0]} shifts from {pins['SCD']}, skipping {stage}"


# the core reset follows the synchronizer's second stage in test mode too
def remove_reset_bypass(netlist, bad):
    instances, aliases = parse_netlist(netlist)
    drivers = drivers_of(instances)

    def origin(net):
        try:
            flop, net, inverted = source_of(net, instances, aliases, drivers)
        except CheckFailure:
            return None
        return None if inverted else (flop or net)

    for name, (cell, pins) in instances.items():
        if "S" not in pins or origin(pins["S"]) != "scan_mode":
            continue
        for data, select in (("A0", "1'b0"), ("A1", "1'b1")):
            if data in pins and (origin(pins[data]) or "").startswith("u_core_reset.second_stage"):
                text = netlist.read_text()
                start = text.index(f" {verilog_name(name)} (")
                end = text.index(");", start)
                block = re.sub(r"\.S\([^()]*\)", lambda _: f".S({select})", text[start:end])
                bad.write_text(text[:start] + block + text[end:])
                return f"{cell} {name} selects the core synchronizer's second stage with scan_mode high"
    raise RuntimeError("no multiplexer of scan_mode and the core synchronizer's second stage found")


# one SRAM's write enable is tied high, as if scan_mode did not block it
def sram_enabled_in_shift(netlist, bad):
    instances, _ = parse_netlist(netlist)
    name = next(name for name, (cell, _) in instances.items() if cell.startswith("RM_IHPSG13"))
    text = netlist.read_text()
    start = text.index(f" {verilog_name(name)} (")
    end = text.index(");", start)
    block, count = re.subn(r"\.A_MEN\([^()]*\)", ".A_MEN(1'b1)", text[start:end])
    if count != 1:
        raise RuntimeError(f"no A_MEN pin on {name}")
    bad.write_text(text[:start] + block + text[end:])
    return f"{name} has A_MEN tied high"


def expect_failure(title, command, pattern):
    print(f"bad input: {title}")
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    print("\n".join("  " + line for line in output.splitlines()[-12:]))
    verdict = re.search(r"^FAIL ", output, re.M)
    if result.returncode != 0 and verdict and re.search(pattern, output, re.M):
        print(f"seen to fail as expected: {title}")
        return True
    print(f"FAIL: the check did not fail as expected on: {title}")
    return False


def scan_shift(args):
    build = args.out / "scan_shift"
    build.mkdir(parents=True, exist_ok=True)
    netlist = write_netlist(args.db.resolve(), build.resolve())
    passed = True
    cases = (("broken_chain.v", skip_synchronizer_flop, r"chain \d+ has \d+ flops in the netlist"),
             ("reset_in_shift.v", remove_reset_bypass, r"bits differ from scan_in"),
             ("sram_in_shift.v", sram_enabled_in_shift, r"SRAM was accessed during the shift"))
    for name, edit, pattern in cases:
        bad = build / name
        title = edit(netlist, bad)
        passed &= expect_failure(title, [PYTHON, "scripts/scan_shift_sim.py", "--netlist", str(bad), "--chains",
                                         str(args.chains), "--out", str(build / Path(name).stem)], pattern)
    return passed


def four_state(args):
    copy = args.out / "four_state" / "source"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    shutil.copy(ROOT / "design.json", copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    sort = copy / "rtl/tsm_sort.sv"
    text = sort.read_text()
    reset = "      trk_sector <= '0;\n"
    if text.count(reset) != 1:
        raise RuntimeError(f"the reset of trk_sector is not a single line in {sort}")
    sort.write_text(text.replace(reset, ""))
    return expect_failure("RTL copy without the reset of trk_sector",
                          [PYTHON, "scripts/four_state_sim.py", "--root", str(copy), "--out",
                           str(args.out / "four_state")], r"trk_sector = x")


# the slow SPEF without the net from the core_clk port, so one driver with loads has no parasitics
def drop_clock_port_net(source, bad):
    text = source.read_text()
    index = re.search(r"^\*(\d+) core_clk$", text, re.M)
    if not index:
        raise RuntimeError(f"no core_clk in the name map of {source}")
    start = text.index(f"\n*D_NET *{index.group(1)} ") + 1
    end = text.index("\n*END\n", start) + len("\n*END\n")
    bad.write_text(text[:start] + text[end:])
    return f"{bad} without the parasitics of core_clk"


def clock_report(args):
    build = args.out / "clock_report"
    command = [PYTHON, "scripts/clock_report.py", "--db", str(args.db), "--out", str(build)]
    passed = expect_failure("sram clock lead limited to 0 to 0.1 ns on the command line",
                            command + ["--offset-min", "0", "--offset-max", "0.1"], r"sram clock lead .* outside")

    empty = build / "no_spef"
    shutil.rmtree(empty, ignore_errors=True)
    empty.mkdir(parents=True)
    passed &= expect_failure("folder without the SPEF of each corner", command + ["--spef-dir", str(empty)],
                             r"not found: .*_slow\.spef")

    unannotated = build / "unannotated_spef"
    shutil.rmtree(unannotated, ignore_errors=True)
    unannotated.mkdir(parents=True)
    folder = args.db.parent.resolve()
    flow_spef = {corner: folder / f"{args.db.stem}_{corner}.spef" for corner in ("slow", "typ", "fast")}
    for corner in ("typ", "fast"):
        (unannotated / flow_spef[corner].name).symlink_to(flow_spef[corner])
    title = drop_clock_port_net(flow_spef["slow"], unannotated / flow_spef["slow"].name)
    passed &= expect_failure(title, command + ["--spef-dir", str(unannotated)],
                             r"slow: 1 drivers with loads have no parasitics")
    return passed


def cell_count(args):
    passed = expect_failure("ceiling lowered to 10,000 cells on the command line",
                            [PYTHON, "scripts/cell_count.py", "--db", str(args.db), "--out",
                             str(args.out / "cell_count"), "--ceiling", "10000"], r"over the ceiling of 10000")
    passed &= expect_failure("database that does not exist",
                             [PYTHON, "scripts/cell_count.py", "--db", str(args.out / "missing.odb"), "--out",
                              str(args.out / "cell_count")], r"not found")
    return passed


SPARE_EDITS = """read_db $::env(DB)
set block [ord::get_db_block]

# dont_touch blocks every connection change, so it is lifted around each edit
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

proc tie_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc tie_net {inst} {
  return [[$inst findITerm L_LO] getNet]
}

switch $::env(CASE) {
  floating {
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm A]
      if {![string match spare_c*_nand* [$inst getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
      if {[string match spare_c*_tie* $driver]} {
        reconnect $iterm ""
        puts "edited [$inst getName]/A"
        break
      }
    }
  }
  region {
    set removed {}
    set nets {}
    foreach cluster $::env(CLUSTERS) {
      foreach inst [$block getInsts] {
        if {[string match spare_${cluster}_* [$inst getName]]} {
          lappend removed $inst
        }
      }
      foreach inst [$block getInsts] {
        if {[string match spare_${cluster}_tie* [$inst getName]] && [tie_net $inst] ne "NULL"} {
          lappend nets [tie_net $inst]
        }
      }
    }
    foreach inst $removed {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    puts "edited [llength $removed] spares of clusters $::env(CLUSTERS) removed"
  }
  tie_fanout {
    set target [tie_net [$block findInst spare_c00_tie0]]
    foreach inst [$block getInsts] {
      if {$target eq "NULL" || ![string match spare_c00_tie* [$inst getName]] || [tie_net $inst] eq $target} {
        continue
      }
      foreach iterm [tie_loads [tie_net $inst]] {
        if {[llength [tie_loads $target]] < 9} {
          reconnect $iterm $target
        }
      }
    }
    if {$target ne "NULL" && [llength [tie_loads $target]] == 9} {
      puts "edited spare_c00_tie0 with 9 inputs"
    }
  }
}
write_db $::env(OUTPUT)
"""


# a copy of the final database with one edit to its spares
def edit_spares(database, case, bad, clusters=()):
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.unlink(missing_ok=True)
    script = bad.parent / "spare_edits.tcl"
    script.write_text(SPARE_EDITS)
    environment = dict(os.environ, DB=str(database.resolve()), CASE=case, OUTPUT=str(bad),
                       CLUSTERS=" ".join(clusters))
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)], capture_output=True,
                            text=True, env=environment, timeout=900)
    (bad.parent / f"{bad.stem}.log").write_text(result.stdout + result.stderr)
    edited = re.search(r"^edited (.*)$", result.stdout, re.M)
    if result.returncode != 0 or not edited or not bad.is_file():
        raise RuntimeError(f"the {case} edit of {database} failed, log in {bad.parent / f'{bad.stem}.log'}")
    return f"{bad.name}: {edited.group(1)}"


# the check runs on the database as it stands first, so that no bad case is credited with a failure that
# the good database shows already
def spares(args):
    build = args.out / "spares"
    clusters = build / "good" / "clusters.tsv"
    clusters.unlink(missing_ok=True)
    command = [PYTHON, "scripts/check_spares.py", "--reference", str(args.reference)]
    good = subprocess.run(command + ["--db", str(args.db), "--out", str(build / "good")], capture_output=True,
                          text=True, cwd=ROOT)
    if not clusters.is_file():
        raise RuntimeError(f"the check on {args.db} wrote no cluster table:\n{good.stdout[-2000:]}")
    rows = [row.split("\t") for row in clusters.read_text().splitlines()[1:]]
    own = [(float(row[2]), float(row[3])) for row in rows if row[1] == "readout"]
    if not own:
        raise RuntimeError(f"no cluster of the readout region in {clusters}")
    # the region's own clusters and every neighbour that could reach its cells instead
    readout = [row[0] for row in rows
               if any(abs(float(row[2]) - x) + abs(float(row[3]) - y) <= 500.0 for x, y in own)]

    passed = True
    cases = (("floating_input.odb", "floating", (), r"floating input\): spare_c\d+_nand\d+/A"),
             ("readout_without_cluster.odb", "region", readout,
              r"region readout has no cluster with free spares within bounds"),
             ("tie_nine_inputs.odb", "tie_fanout", (), r"spare_c00_tie0(_low)? drives 9"))
    for name, case, chosen, pattern in cases:
        if re.search(pattern, good.stdout, re.M):
            print(f"FAIL: the database as it stands already shows {pattern}")
            passed = False
            continue
        bad = build / name
        title = edit_spares(args.db, case, bad, chosen)
        passed &= expect_failure(title, command + ["--db", str(bad), "--out", str(build / Path(name).stem)],
                                 pattern)
    return passed


# the committed slow view with link_data[0]'s setup arc for a rising input 100 ps longer
def edit_setup_arc(views, bad):
    shutil.rmtree(bad, ignore_errors=True)
    shutil.copytree(views, bad)
    library = bad / "tsm_slow.lib"
    text = library.read_text()
    start = text.index('pin("link_data[0]")')
    arc = text.index("timing_type : setup_rising;", start)
    match = re.compile(r'(rise_constraint\(scalar\) \{\s*values\(")([^"]+)("\))').search(text, arc)
    if not match or match.start() > text.index('pin("', start + 1):
        raise RuntimeError(f"no setup arc of link_data[0] in {library}")
    value = float(match.group(2)) + 0.1
    library.write_text(text[:match.start(2)] + f"{value:.5f}" + text[match.end(2):])
    return f"{library} with the setup arc of link_data[0] (rising) 100 ps longer"


def boundary_timing(args):
    bad = args.out / "boundary_timing" / "views"
    title = edit_setup_arc(args.views, bad)
    return expect_failure(title, [PYTHON, "scripts/boundary_timing.py", "--revision", "bad", str(args.build),
                                  str(bad), "--corners", "slow", "--modes", "func", "--out",
                                  str(args.out / "boundary_timing" / "run")],
                          r"link_data\[0\] setup rise slack .* apart by")


# the committed abstract with one link pin moved 1 um along the west edge
def move_pin(lef, bad):
    text = lef.read_text()
    start = text.index("PIN link_data[0]\n")
    match = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, start)
    left, bottom, right, top = (float(value) for value in match.groups())
    moved = f"RECT  {left:g} {bottom + 1:g} {right:g} {top + 1:g} ;"
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text(text[:match.start()] + moved + text[match.end():])
    return f"{bad} with link_data[0] 1 um north of its place"


def abstract(args):
    bad = args.out / "abstract" / "tsm.lef"
    title = move_pin(args.views / "tsm.lef", bad)
    return expect_failure(title, [PYTHON, "scripts/check_abstract.py", "--lef", str(bad), "--pin-order",
                                  str(args.views / "tsm_pin_order.csv"), *args.abstract_args.split()],
                          r"^FAIL pin link_data\[0\]: .* has no pin shape of its net there in the GDS")


def main():
    parser = argparse.ArgumentParser(description="runs each of the project's own checks on a deliberately bad input")
    parser.add_argument("check", choices=["scan-shift", "four-state", "clock-report", "cell-count", "spares",
                                          "boundary-timing", "abstract"])
    parser.add_argument("--db", type=Path, help="database for scan-shift, clock-report, cell-count and spares")
    parser.add_argument("--reference", type=Path, help="placed database of the base for spares")
    parser.add_argument("--chains", type=Path, help="chain report for scan-shift")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--build", type=Path, help="build folder for boundary-timing")
    parser.add_argument("--views", type=Path, help="committed views for boundary-timing and abstract")
    parser.add_argument("--abstract-args", default="", help="the abstract check's arguments besides the LEF")
    args = parser.parse_args()
    if args.check in ("boundary-timing", "abstract"):
        if args.views is None or (args.check == "boundary-timing" and args.build is None):
            parser.error(f"{args.check} needs --views, and boundary-timing --build")
    elif args.check != "four-state" and args.db is None:
        parser.error(f"{args.check} needs --db")
    if args.check == "scan-shift" and args.chains is None:
        parser.error("scan-shift needs --chains")
    if args.check == "spares" and args.reference is None:
        parser.error("spares needs --reference")
    args.out = args.out.resolve()
    try:
        passed = {"scan-shift": scan_shift, "four-state": four_state, "clock-report": clock_report,
                  "cell-count": cell_count, "spares": spares, "boundary-timing": boundary_timing,
                  "abstract": abstract}[args.check](args)
    except Exception as error:
        print(f"error: {error}")
        passed = False
    print(f"{'PASS' if passed else 'FAIL'} {args.check} on bad inputs: "
          f"{'every case failed as expected' if passed else 'a bad input was not caught or could not be built'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
