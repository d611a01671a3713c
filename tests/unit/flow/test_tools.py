import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "flow"
TOOLS = ROOT / "tools"


def run_tool(name, *args):
    result = subprocess.run([sys.executable, str(TOOLS / name), *map(str, args)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not on the PATH")
    path = tmp_path_factory.mktemp("netlist") / "rrs_top.json"
    # the ports and nets of the top level alone; its submodules stay unknown
    script = f"read_verilog -sv rtl/fpga/rrs_top.sv; hierarchy -top rrs_top; proc; write_json {path}"
    subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, check=True, timeout=300)
    return path


def test_lpf_passes(netlist):
    code, out = run_tool("check_lpf.py", ROOT / "constraints" / "rrs.lpf", netlist)
    assert code == 0, out
    assert "169 port bits" in out


@pytest.mark.parametrize("fault", json.loads((CASES / "lpf_faults.json").read_text()),
                         ids=lambda fault: fault["name"])
def test_lpf_fault_is_caught(fault, netlist, tmp_path):
    text = (ROOT / "constraints" / "rrs.lpf").read_text()
    assert fault["find"] in text
    bad = tmp_path / "bad.lpf"
    bad.write_text(text.replace(fault["find"], fault["replace"]))
    code, out = run_tool("check_lpf.py", bad, netlist)
    assert code == 1, out
    assert fault["expect"] in out


def test_lpf_missing_file_fails(netlist, tmp_path):
    code, _ = run_tool("check_lpf.py", tmp_path / "absent.lpf", netlist)
    assert code == 1


TIMING = json.loads((CASES / "timing_cases.json").read_text())


def timing_run(tmp_path, case):
    run = tmp_path / "seed1"
    run.mkdir()
    (run / "report.json").write_text(json.dumps({"fmax": case["fmax"], "critical_paths": [],
                                                 "utilization": {}}))
    (run / "pnr.log").write_text(case["log"])
    (run / "rrs_top.bit").write_bytes(b"\xff\x00bitstream")
    lpf = tmp_path / "clocks.lpf"
    lpf.write_text(TIMING["lpf"])
    return lpf, run


@pytest.mark.parametrize("case", TIMING["cases"], ids=lambda case: case["name"])
def test_timing_report(case, tmp_path):
    lpf, run = timing_run(tmp_path, case)
    code, out = run_tool("timing_report.py", "--lpf", lpf, run)
    assert code == (0 if case["pass"] else 1), out
    if not case["pass"]:
        assert case["expect"] in out


def test_timing_report_missing_log_fails(tmp_path):
    lpf, run = timing_run(tmp_path, TIMING["cases"][0])
    (run / "pnr.log").unlink()
    code, _ = run_tool("timing_report.py", "--lpf", lpf, run)
    assert code == 1


def test_timing_report_seed_without_bitstream_fails(tmp_path):
    runs = {}
    for name in ("committed", "other"):
        (tmp_path / name).mkdir()
        lpf, runs[name] = timing_run(tmp_path / name, TIMING["cases"][0])
    code, out = run_tool("timing_report.py", "--lpf", lpf, runs["committed"], runs["other"])
    assert code == 0, out
    (runs["other"] / "rrs_top.bit").unlink()
    code, out = run_tool("timing_report.py", "--lpf", lpf, runs["committed"], runs["other"])
    assert code == 1, out
    assert "no bitstream" in out
    (runs["other"] / "rrs_top.bit").write_bytes(b"")
    code, out = run_tool("timing_report.py", "--lpf", lpf, runs["committed"], runs["other"])
    assert code == 1, out


def test_timing_report_needs_the_committed_seed_and_one_other(tmp_path):
    runs = {}
    for name, case in (("good", 0), ("bad", 1), ("other", 0)):
        (tmp_path / name).mkdir()
        lpf, runs[name] = timing_run(tmp_path / name, TIMING["cases"][case])
    code, out = run_tool("timing_report.py", "--lpf", lpf, runs["bad"], runs["good"])
    assert code == 1, out
    code, out = run_tool("timing_report.py", "--lpf", lpf, runs["good"], runs["bad"])
    assert code == 1, out
    code, out = run_tool("timing_report.py", "--lpf", lpf, runs["good"], runs["bad"], runs["other"])
    assert code == 0, out


GRAY = json.loads((CASES / "gray_cases.json").read_text())


def gray_report(tmp_path, nets):
    report = tmp_path / "report.json"
    paths = [{"path": [{"type": "clk-to-q", "delay": 0.4, "from": {"cell": "w1", "port": "Q"}}]}]
    report.write_text(json.dumps({"critical_paths": paths, "detailed_net_timings": nets}))
    lpf = tmp_path / "clocks.lpf"
    lpf.write_text(GRAY["lpf"])
    return lpf, report


def test_gray_skew_passes(tmp_path):
    lpf, report = gray_report(tmp_path, GRAY["nets"])
    code, out = run_tool("gray_skew.py", lpf, report)
    assert code == 0, out
    assert "3 crossing bits checked, 1 reset arcs" in out


def test_gray_skew_slow_bit_fails(tmp_path):
    nets = json.loads(json.dumps(GRAY["nets"]))
    for net in nets:
        if net["net"] == GRAY["slow_bit"]["net"]:
            net["endpoints"][0]["delay"] = GRAY["slow_bit"]["delay"]
    lpf, report = gray_report(tmp_path, nets)
    code, out = run_tool("gray_skew.py", lpf, report)
    assert code == 1, out
    assert "above 8.000 ns" in out


def test_gray_skew_logic_before_synchronizer_fails(tmp_path):
    nets = json.loads(json.dumps(GRAY["nets"]))
    for net in nets:
        if net["net"] == GRAY["logic_bit"]["net"]:
            net["port"] = GRAY["logic_bit"]["port"]
    lpf, report = gray_report(tmp_path, nets)
    code, out = run_tool("gray_skew.py", lpf, report)
    assert code == 1, out
    assert "logic between the source register" in out


def test_gray_skew_without_crossings_fails(tmp_path):
    nets = [net for net in GRAY["nets"] if net["net"] == "count[3]"]
    lpf, report = gray_report(tmp_path, nets)
    code, out = run_tool("gray_skew.py", lpf, report)
    assert code == 1, out


def test_placement_png(tmp_path):
    routed = tmp_path / "routed.json"
    cells = {
        "sdram.a": {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X10/Y20/SLICEA"}},
        "sdram.b": {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X10/Y21/SLICEB"}},
        "core.c": {"type": "DP16KD", "attributes": {"NEXTPNR_BEL": "X40/Y50/DP16K"}},
        "led": {"type": "TRELLIS_IO", "attributes": {"NEXTPNR_BEL": "X4/Y95/PIOA"}},
    }
    routed.write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": {}}}}))
    png = tmp_path / "placement.png"
    code, out = run_tool("placement_png.py", routed, png, "--scale", "2")
    assert code == 0, out
    data = png.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    assert "4 placed cells" in out


def test_placement_png_without_placement_fails(tmp_path):
    routed = tmp_path / "routed.json"
    routed.write_text(json.dumps({"modules": {"top": {"cells": {}, "netnames": {}}}}))
    code, _ = run_tool("placement_png.py", routed, tmp_path / "p.png")
    assert code == 1


def test_mutate_leaves_nonblocking_assignments_alone():
    sys.path.insert(0, str(TOOLS))
    import mutate
    less_equal = next(op for op in mutate.OPERATORS if op[0] == "less-equal")
    assert mutate.mutate_line("      slot <= 2'd0;", less_equal) is None
    assert mutate.mutate_line("      words[3] <= data;", less_equal) is None
    assert mutate.mutate_line("    if (count <= 4'd5)", less_equal) == "    if (count < 4'd5)"


def test_ebr_floorplan_takes_the_nearest_free_site(tmp_path):
    dump = tmp_path / "place"
    Path(str(dump) + ".sites").write_text("X4/Y22/EBR0\nX60/Y46/EBR1\nX100/Y82/EBR2\n")
    # both rams are nearest to X60/Y46; the one with more neighbours there wins it
    Path(str(dump) + ".ebr").write_text(
        "a X4/Y22/EBR0 60,45 61,47 59,46\n"
        "b X100/Y82/EBR2 62,46 90,80\n")
    table = tmp_path / "sites.txt"
    code, out = run_tool("ebr_floorplan.py", dump, table, "--source", "test")
    assert code == 0, out
    rows = [line.split() for line in table.read_text().splitlines() if not line.startswith("#")]
    assert rows == [["a", "X60/Y46/EBR1"], ["b", "X100/Y82/EBR2"]]
    assert "generated by tools/ebr_floorplan.py" in table.read_text()


def test_ebr_floorplan_unparsed_line_fails(tmp_path):
    dump = tmp_path / "place"
    Path(str(dump) + ".sites").write_text("X4/Y22/EBR0\n")
    Path(str(dump) + ".ebr").write_text("a\n")
    code, out = run_tool("ebr_floorplan.py", dump, tmp_path / "sites.txt")
    assert code == 1, out
    assert "unparsed line" in out


@pytest.fixture(scope="module")
def one_ebr(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not on the PATH")
    path = tmp_path_factory.mktemp("one_ebr") / "one_ebr.json"
    script = f"read_slang {CASES / 'one_ebr.sv'}; synth_ecp5 -top one_ebr; write_json {path}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, timeout=300)
    return path


def place_one_ebr(netlist, table, tmp_path):
    dump = tmp_path / "place"
    env = {**__import__("os").environ, "RRS_EBR_SITES": str(table), "RRS_PLACE_DUMP": str(dump)}
    result = subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--json", str(netlist),
         "--pre-place", str(ROOT / "flow" / "ebr_sites.py"),
         "--pre-route", str(ROOT / "flow" / "place_dump.py"), "--quiet"],
        capture_output=True, text=True, timeout=600, env=env, cwd=tmp_path)
    return result.returncode, result.stdout + result.stderr, dump


def test_ebr_sites_fix_the_block_ram(one_ebr, tmp_path):
    netlist = json.loads(one_ebr.read_text())
    cells = netlist["modules"]["one_ebr"]["cells"]
    ram = next(name for name, cell in cells.items() if cell["type"] == "DP16KD")
    table = tmp_path / "sites.txt"
    table.write_text(f"# test\n{ram} X8/Y82/EBR2\n")
    code, out, dump = place_one_ebr(one_ebr, table, tmp_path)
    assert code == 0, out
    placed = Path(str(dump) + ".ebr").read_text().split()
    assert placed[:2] == [ram, "X8/Y82/EBR2"]
    assert len(Path(str(dump) + ".sites").read_text().split()) == 208


def test_ebr_sites_unknown_ram_fails(one_ebr, tmp_path):
    table = tmp_path / "sites.txt"
    table.write_text("no.such.ram X8/Y82/EBR2\n")
    code, out, _ = place_one_ebr(one_ebr, table, tmp_path)
    assert code != 0
    assert "not a block ram of this netlist" in out


def test_ebr_sites_unlisted_ram_fails(one_ebr, tmp_path):
    table = tmp_path / "sites.txt"
    table.write_text("# no rams\n")
    code, out, _ = place_one_ebr(one_ebr, table, tmp_path)
    assert code != 0
    assert "no site for 1 block rams" in out


def test_placement_png_from_the_placement_dump(tmp_path):
    cells = tmp_path / "place.cells"
    cells.write_text("core.payload.a TRELLIS_COMB X10/Y20/SLICEA\ncore.messages.b DP16KD X40/Y46/EBR1\n")
    code, out = run_tool("placement_png.py", cells, tmp_path / "p.png", "--scale", "2")
    assert code == 0, out
    assert "2 placed cells" in out
    cells.write_text("core.payload.a X10/Y20/SLICEA\n")
    code, out = run_tool("placement_png.py", cells, tmp_path / "p.png")
    assert code == 1
    assert "unparsed line" in out


def test_ebr_sites_none_leaves_the_sites_to_the_placer(one_ebr, tmp_path):
    code, out, dump = place_one_ebr(one_ebr, "none", tmp_path)
    assert code == 0, out
    assert "block rams left to the placer" in out
    # the dump is written before routing, so nextpnr went on after the script
    assert len(Path(str(dump) + ".ebr").read_text().splitlines()) == 1


@pytest.fixture(scope="module")
def io_pins(tmp_path_factory):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not on the PATH")
    path = tmp_path_factory.mktemp("io_pins") / "io_pins.json"
    sources = ["rtl/lib/rrs_sync2.sv", "rtl/lib/rrs_fifo_sync.sv", "rtl/wrap/behav/rrs_sram_1r1w.sv",
               "rtl/fpga/rrs_usb_bridge.sv", "rtl/fpga/rrs_rgmii_rx.sv", "rtl/fpga/rrs_mdio.sv",
               "flow/ecp5_prototype_cells.sv"]
    script = (f"read_slang --top io_pins tests/cases/flow/io_pins.sv {' '.join('-v ' + s for s in sources)}; "
              f"hierarchy -top io_pins; synth_ecp5 -top io_pins -nowidelut -nodsp; write_json {path}")
    subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, check=True, timeout=300)
    return path


def io_variant(io_pins, tmp_path, change):
    netlist = json.loads(io_pins.read_text())
    change(netlist["modules"]["io_pins"]["cells"])
    path = tmp_path / "variant.json"
    path.write_text(json.dumps(netlist))
    return path


def first_cell(cells, kind, part=""):
    return next(cell for name, cell in sorted(cells.items()) if cell["type"] == kind and part in name)


def test_io_cells_pass(io_pins):
    code, out = run_tool("check_io.py", "cells", io_pins, "--top", "io_pins")
    assert code == 0, out
    assert "36 pins checked, 0 problems" in out


def bypass_delay(cells):
    delay = first_cell(cells, "DELAYG")
    capture = next(cell for cell in cells.values()
                   if cell["type"] == "IDDRX1F" and cell["connections"]["D"] == delay["connections"]["Z"])
    capture["connections"]["D"] = delay["connections"]["A"]
    delay["connections"]["A"] = ["0"]


def mode_overridden(cells):
    first_cell(cells, "DELAYG")["parameters"]["DEL_VALUE"] = "0" * 32


def strobe_in_fabric(cells):
    del first_cell(cells, "TRELLIS_FF", "rd_reg")["attributes"]["syn_useioff"]


def input_on_rising_edge(cells):
    first_cell(cells, "TRELLIS_FF", "rxf")["parameters"]["CLKMUX"] = "CLK"


def mdio_sampled_in_fabric(cells):
    del first_cell(cells, "TRELLIS_FF", "mdio.capture_reg")["attributes"]["syn_useioff"]


@pytest.mark.parametrize("change, expect", [
    (bypass_delay, "does not go through a DELAYG alone"),
    (mode_overridden, "which overrides its mode"),
    (strobe_in_fabric, "is not an i/o register"),
    (input_on_rising_edge, "is not clocked on the falling edge"),
    (mdio_sampled_in_fabric, "eth_mdio input: mdio.capture_reg is not an i/o register"),
], ids=["delay-bypassed", "delay-value-overrides-mode", "strobe-in-fabric", "input-on-rising-edge",
        "mdio-in-fabric"])
def test_io_cells_fault_is_caught(io_pins, tmp_path, change, expect):
    code, out = run_tool("check_io.py", "cells", io_variant(io_pins, tmp_path, change), "--top", "io_pins")
    assert code == 1, out
    assert expect in out


def test_io_cells_pack_log(io_pins, tmp_path):
    log = tmp_path / "pack.log"
    log.write_text("Info: IOLOGIC component g_port[0].rgmii_rx.control_delay connected to PIO Bel X0/Y47/PIOD\n"
                   "Info:     promoting clock net eth_rxc[0]$TRELLIS_IO_IN to global network\n"
                   "Info:     promoting clock net usb_clk$TRELLIS_IO_IN to global network\n")
    code, out = run_tool("check_io.py", "cells", io_pins, "--top", "io_pins", "--pack-log", log)
    assert code == 1, out
    assert "eth_rxd[0]: the packer placed none of its cells in an i/o cell" in out
    assert "eth_rx_ctl[0]:" not in out
    assert "eth_rxc[1]: the packer did not promote it to the primary clock network" in out
    assert "eth_rxc[0]: the packer did not" not in out and "usb_clk: the packer did not" not in out


# the data sheet's hold figure raised to 0.70 ns, which leaves 1.0 - 0.70 - 0.10 - 0.05
HOLD_RAISED = [
    ("GDDRX1_RX.SCLK.Centered hold at the pins       0.52 ", "GDDRX1_RX.SCLK.Centered hold at the pins       0.70 "),
    ("Hold margin                                    0.330\n", "Hold margin                                    0.150\n"),
]


def budget_variant(tmp_path, changes):
    text = (ROOT / "doc" / "timing_budget.rst").read_text()
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new)
    path = tmp_path / "budget.rst"
    path.write_text(text)
    return path


def budget_run(io_pins, budget, netlist=None):
    return run_tool("check_io.py", "budget", netlist or io_pins, "--top", "io_pins", "--budget", budget)


def test_io_budget_passes_as_built(io_pins):
    code, out = budget_run(io_pins, ROOT / "doc" / "timing_budget.rst")
    assert code == 0, out
    assert "RGMII receive   hold                0.330 ns  ok" in out
    assert "19 margins, 0 failures" in out


def test_io_budget_follows_the_figures(io_pins, tmp_path):
    code, out = budget_run(io_pins, budget_variant(tmp_path, HOLD_RAISED))
    assert code == 0, out
    assert "RGMII receive   hold                0.150 ns  ok" in out


def test_io_budget_negative_margin_fails(io_pins, tmp_path):
    changes = [("GDDRX1_RX.SCLK.Centered setup at the pins      0.52 ", "GDDRX1_RX.SCLK.Centered setup at the pins      0.90 "),
               ("Setup margin                                   0.330\n", "Setup margin                                   -0.050\n")]
    code, out = budget_run(io_pins, budget_variant(tmp_path, changes))
    assert code == 1, out
    assert "RGMII receive   setup" in out and "NEGATIVE" in out
    assert "19 margins, 1 failures" in out


def test_io_budget_stated_margin_must_match(io_pins, tmp_path):
    changes = HOLD_RAISED[:-1] + [("data bus       1.492    5.158", "data bus       2.592    5.158")]
    code, out = budget_run(io_pins, budget_variant(tmp_path, changes))
    assert code == 1, out
    assert "the budget states 0.330" in out
    assert "the budget states 2.592" in out


def test_io_budget_mdio_margin_must_match(io_pins, tmp_path):
    changes = [("MDIO read      133.829  3.172", "MDIO read      133.829  3.272")]
    code, out = budget_run(io_pins, budget_variant(tmp_path, changes))
    assert code == 1, out
    assert "MDIO            read hold" in out and "the budget states 3.272" in out


def test_io_budget_slow_phy_fails(io_pins, tmp_path):
    changes = [("MDC to MDIO valid at the PHY                   0 to 300 ",
                "MDC to MDIO valid at the PHY                   0 to 440 ")]
    code, out = budget_run(io_pins, budget_variant(tmp_path, changes))
    assert code == 1, out
    assert "MDIO            read setup" in out and "NEGATIVE" in out


def test_io_budget_mdio_in_fabric_fails(io_pins, tmp_path):
    code, out = budget_run(io_pins, ROOT / "doc" / "timing_budget.rst",
                           io_variant(io_pins, tmp_path, mdio_sampled_in_fabric))
    assert code == 1, out
    assert "the MDIO pins are not all on i/o registers" in out


@pytest.mark.parametrize("change", [bypass_delay, mode_overridden], ids=["delay-bypassed", "delay-value"])
def test_io_budget_needs_the_interface_as_built(io_pins, tmp_path, change):
    code, out = budget_run(io_pins, ROOT / "doc" / "timing_budget.rst", io_variant(io_pins, tmp_path, change))
    assert code == 1, out
    assert "not all built as GDDRX1_RX.SCLK.Centered" in out
    assert "RGMII receive   hold" not in out


def test_io_budget_buffer_figure_must_be_the_spread(io_pins, tmp_path):
    changes = [("LVCMOS25 buffers against the characterization  0.05 ", "LVCMOS25 buffers against the characterization  0.01 ")]
    code, out = budget_run(io_pins, budget_variant(tmp_path, changes))
    assert code == 1, out
    assert "is not the database spread 0.050 ns" in out


def test_io_budget_missing_figure_fails(io_pins, tmp_path):
    path = budget_variant(tmp_path, [("   GDDRX1_RX.SCLK.Centered hold at the pins       0.52      data sheet\n", "")])
    code, out = budget_run(io_pins, path)
    assert code == 1, out
    assert "'GDDRX1_RX.SCLK.Centered hold at the pins' is missing" in out


GRAY_TABLE = CASES / "gray_crossings.json"

# variants of the Gray-crossing design: the level synchronizer renamed,
# removed, or fed from a compare instead of a register
GRAY_VARIANTS = {
    "good": [],
    "renamed": [("wrap_sync", "flag_sync")],
    "removed": [("rrs_sync2 wrap_sync (.clk(clk_slow), .rst_n(reset_n), .d(wrapped), .q(wrapped_slow));",
                 "assign wrapped_slow = 1'b0;")],
    "decode": [(".d(wrapped)", ".d(in_ready && count == 8'hFF)")],
}


@pytest.fixture(scope="module")
def gray_designs(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not on the PATH")
    designs = {}
    for name, edits in GRAY_VARIANTS.items():
        folder = tmp_path_factory.mktemp(f"gray_{name}")
        text = (CASES / "gray_crossing.sv").read_text()
        for find, replace in edits:
            assert find in text
            text = text.replace(find, replace)
        source = folder / "gray_crossing.sv"
        source.write_text(text)
        files = f"{source} {ROOT / 'rtl/lib/rrs_fifo_async.sv'} {ROOT / 'rtl/lib/rrs_sync2.sv'}"
        script = (f"read_slang --top gray_crossing {files}; hierarchy -top gray_crossing; proc; flatten; "
                  f"opt_clean; write_json {folder / 'rtl.json'}; synth_ecp5 -top gray_crossing; "
                  f"write_json {folder / 'netlist.json'}")
        subprocess.run(["yosys", "-q", "-p", script], check=True, timeout=300)
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                        "--json", str(folder / "netlist.json"), "--lpf", str(CASES / "gray_crossing.lpf"),
                        "--report", str(folder / "report.json"), "--detailed-timing-report", "--quiet"],
                       check=True, capture_output=True, timeout=600)
        designs[name] = folder
    return designs


def test_crossings_of_the_netlist_pass(gray_designs):
    code, out = run_tool("crossings.py", "netlist", GRAY_TABLE, gray_designs["good"] / "netlist.json")
    assert code == 0, out
    assert "count wrapped" in out and "PASS" in out


@pytest.mark.parametrize("variant", ["renamed", "removed"])
def test_crossings_of_the_netlist_missing_one_fail(gray_designs, variant):
    code, out = run_tool("crossings.py", "netlist", GRAY_TABLE, gray_designs[variant] / "netlist.json")
    assert code == 1, out
    assert "count wrapped: 0 bits found, the table gives 1" in out
    if variant == "renamed":
        assert "unlisted crossing: wrapped" in out


def test_crossings_of_a_register_named_by_yosys(gray_designs, tmp_path):
    # a pointer register renamed after a net of another instance is unlisted,
    # unless the table names the instance of its source file
    netlist = json.loads((gray_designs["good"] / "netlist.json").read_text())
    cells = netlist["modules"]["gray_crossing"]["cells"]
    name = next(name for name, cell in sorted(cells.items()) if name.startswith("fifo.write_gray")
                and cell["type"] == "TRELLIS_FF")
    cells["counter.count_TRELLIS_FF_Q_DI_LUT4_Z_TRELLIS_FF_Q"] = cells.pop(name)
    renamed = tmp_path / "renamed.json"
    renamed.write_text(json.dumps(netlist))
    code, out = run_tool("crossings.py", "netlist", GRAY_TABLE, renamed)
    assert code == 1, out
    assert "unlisted crossing: counter.count_TRELLIS_FF_Q_DI_LUT4_Z_TRELLIS_FF_Q" in out
    table = json.loads(GRAY_TABLE.read_text())
    table["instances"] = {"rtl/lib/rrs_fifo_async.sv": "fifo"}
    mapped = tmp_path / "table.json"
    mapped.write_text(json.dumps(table))
    code, out = run_tool("crossings.py", "netlist", mapped, renamed)
    assert code == 0, out


def test_crossings_of_the_netlist_decode_fails(gray_designs):
    code, out = run_tool("crossings.py", "netlist", GRAY_TABLE, gray_designs["decode"] / "netlist.json")
    assert code == 1, out
    assert "takes a decode" in out


def test_synchronizer_sources_pass(gray_designs):
    code, out = run_tool("crossings.py", "sources", gray_designs["good"] / "rtl.json")
    assert code == 0, out
    assert "5 synchronizers, 11 sampled bits" in out


def test_synchronizer_source_decode_fails(gray_designs):
    code, out = run_tool("crossings.py", "sources", gray_designs["decode"] / "rtl.json")
    assert code == 1, out
    assert "wrap_sync.d[0] is driven by a $logic_and cell, not by a register" in out


def test_routed_crossings_pass(gray_designs):
    code, out = run_tool("gray_skew.py", CASES / "gray_crossing.lpf", gray_designs["good"] / "report.json",
                         "--crossings", GRAY_TABLE)
    assert code == 0, out
    assert "11 crossing bits checked" in out


@pytest.mark.parametrize("variant", ["renamed", "removed"])
def test_routed_crossings_missing_one_fail(gray_designs, variant):
    code, out = run_tool("gray_skew.py", CASES / "gray_crossing.lpf", gray_designs[variant] / "report.json",
                         "--crossings", GRAY_TABLE)
    assert code == 1, out
    assert "count wrapped: 0 bits found in the routed design, the table gives 1" in out
    if variant == "renamed":
        assert "unlisted crossing: wrapped" in out


def test_routed_crossings_bad_table_fails(gray_designs, tmp_path):
    table = json.loads(GRAY_TABLE.read_text())
    del table["crossings"][1]["paths"][0]["bits"]
    bad = tmp_path / "table.json"
    bad.write_text(json.dumps(table))
    code, out = run_tool("gray_skew.py", CASES / "gray_crossing.lpf", gray_designs["good"] / "report.json",
                         "--crossings", bad)
    assert code == 1, out
    assert "a register path needs bits" in out


def test_crossing_table_of_the_document_is_generated(tmp_path):
    out = tmp_path / "crossings.inc"
    code, text = run_tool("crossings.py", "doc", ROOT / "constraints" / "crossings.json", out)
    assert code == 0, text
    assert out.read_text() == (ROOT / "doc" / "crossings.inc").read_text(), \
        "doc/crossings.inc differs from constraints/crossings.json; run tools/crossings.py doc"
