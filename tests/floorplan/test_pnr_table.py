import hashlib
import importlib.util
import json
import os
import re
import subprocess
import sys

import pytest

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

spec = importlib.util.spec_from_file_location("pnr_table", os.path.join(ROOT, "flow", "pnr_table.py"))
pnr_table = importlib.util.module_from_spec(spec)
spec.loader.exec_module(pnr_table)

NETLIST = hashlib.sha1(b"netlist of the runs").hexdigest()
CLOCKS = {"adc": "$glbnet$adc_clk$TRELLIS_IO_IN", "dsp96": "dsp96_clk", "dsp72": "dsp72_clk",
          "tx100": "$glbnet$tx100_clk", "rx nom": "$glbnet$links.nominal.rx_clk",
          "rx red": "$glbnet$links.redundant.rx_clk", "ctrl25": "$glbnet$osc25$TRELLIS_IO_IN"}
# Every check of flow/pnr.sh, as its checks file names them.
CHECKS = ("nextpnr", "picture", "clocks", "report", "crossings", "hold", "hold_log", "tmr_netlist",
          "spw_rx_budget")
GOOD = {"adc": 100.0, "dsp96": 100.0, "dsp72": 75.0, "tx100": 105.0, "rx nom": 80.0, "rx red": 80.0,
        "ctrl25": 45.0}


# RUN FOLDERS
# A folder as flow/pnr.sh leaves it: log, stamped log, command, report,
# checks and exit status. failed names checks recorded as FAIL, missing
# checks left out of the file, and None for checks or status leaves the file out.
def pnr_run(folder, name, seed, report=True, failed=(), missing=(), checks=True, status=0,
            netlist=NETLIST, lines=None, **figures):
    run_folder = os.path.join(str(folder), name)
    os.makedirs(run_folder, exist_ok=True)
    fmax = dict(GOOD)
    fmax.update({label.replace("_", " "): value for label, value in figures.items()})
    with open(os.path.join(run_folder, "stamped.log"), "w") as handle:
        handle.write("10.0 Info: Running Static placer\n70.0 Info: Routing globals...\n"
                     "130.0 Info: Routing complete.\n")
    with open(os.path.join(run_folder, "pnr.log"), "w") as handle:
        for label, achieved in fmax.items():
            handle.write("Info: Max frequency for clock '%s': %.2f MHz (PASS at 1.00 MHz)\n"
                         % (CLOCKS[label], achieved))
    with open(os.path.join(run_folder, "command.txt"), "w") as handle:
        handle.write("--seed %d --placer static\n" % seed)
    if report:
        with open(os.path.join(run_folder, "report.json"), "w") as handle:
            json.dump({"fmax": {CLOCKS[label]: {"achieved": achieved, "constraint": 1.0}
                                for label, achieved in fmax.items()}}, handle)
    if checks:
        if lines is None:
            lines = ["netlist " + netlist]
            lines += ["%s %s" % ("FAIL" if check in failed else "PASS", check)
                      for check in CHECKS if check not in missing]
        with open(os.path.join(run_folder, "checks.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if status is not None:
        with open(os.path.join(run_folder, "exit_status"), "w") as handle:
            handle.write("%s\n" % status)
    return run_folder


def table(capsys, *argv):
    old = sys.argv
    sys.argv = ["pnr_table"] + [str(item) for item in argv]
    try:
        code = pnr_table.main()
    finally:
        sys.argv = old
    out = capsys.readouterr().out
    print(out)
    return code, out


# CLOCKS
def test_committed_seed_and_one_other_pass(tmp_path, capsys):
    runs = [pnr_run(tmp_path, "s1", 1), pnr_run(tmp_path, "s2", 2, dsp72=70.0), pnr_run(tmp_path, "s3", 3)]
    code, out = table(capsys, "--release", *runs)
    assert code == 0
    assert "PASS release: the committed seed and 1 of 2 others pass" in out


def test_committed_seed_misses_a_clock(tmp_path, capsys):
    runs = [pnr_run(tmp_path, "s2", 2, dsp72=70.0), pnr_run(tmp_path, "s1", 1), pnr_run(tmp_path, "s3", 3)]
    code, out = table(capsys, "--release", *runs)
    assert code == 1
    assert "committed seed (s2) does not pass" in out


def test_no_other_seed_passes(tmp_path, capsys):
    runs = [pnr_run(tmp_path, "s1", 1), pnr_run(tmp_path, "s2", 2, dsp72=70.0)]
    code, out = table(capsys, "--release", *runs)
    assert code == 1
    assert "no seed but the committed one passes" in out


def test_committed_seed_alone(tmp_path, capsys):
    code, out = table(capsys, "--release", pnr_run(tmp_path, "s1", 1))
    assert code == 1
    assert "no seed but the committed one was given" in out


def test_every_run_must_pass_without_release(tmp_path, capsys):
    runs = [pnr_run(tmp_path, "s1", 1), pnr_run(tmp_path, "s2", 2, dsp72=70.0)]
    code, out = table(capsys, *runs)
    assert code == 1
    assert "dsp72 70.0 MHz < 72" in out


def test_clocks_from_the_log_of_a_run_without_a_report(tmp_path, capsys):
    code, out = table(capsys, pnr_run(tmp_path, "s4", 4, dsp72=71.0, report=False))
    assert code == 1
    assert "dsp72 71.0 MHz < 72" in out


def test_receive_clock_below_its_shortest_phase(tmp_path, capsys):
    # 55 MHz met the former 50 MHz target and misses the 59.6 MHz of the
    # 8.4 ns phase.
    code, out = table(capsys, pnr_run(tmp_path, "s1", 1, rx_red=55.0))
    assert code == 1
    assert "rx red 55.0 MHz < 59.6" in out


# CHECKS OF FLOW/PNR.SH
def test_one_check_failed_on_the_committed_seed(tmp_path, capsys):
    runs = [pnr_run(tmp_path, "s4", 4, failed=("spw_rx_budget",), status=1),
            pnr_run(tmp_path, "s5", 5), pnr_run(tmp_path, "s6", 6)]
    code, out = table(capsys, "--release", *runs)
    assert code == 1
    assert "FAIL s4: check spw_rx_budget failed" in out
    assert "committed seed (s4) does not pass" in out


@pytest.mark.parametrize("check", CHECKS)
def test_each_check_decides(tmp_path, capsys, check):
    # The exit status is left at 0, so the failed line alone must decide.
    runs = [pnr_run(tmp_path, "s4", 4, failed=(check,)), pnr_run(tmp_path, "s5", 5)]
    code, out = table(capsys, "--release", *runs)
    assert code == 1
    assert "check %s failed" % check in out


def test_checks_file_missing_on_the_committed_seed(tmp_path, capsys):
    runs = [pnr_run(tmp_path, "s4", 4, checks=False), pnr_run(tmp_path, "s5", 5)]
    code, out = table(capsys, "--release", *runs)
    assert code == 1
    assert "FAIL s4: no checks.txt" in out


def test_checks_file_missing_on_the_only_other_seed(tmp_path, capsys):
    runs = [pnr_run(tmp_path, "s4", 4), pnr_run(tmp_path, "s5", 5, checks=False)]
    code, out = table(capsys, "--release", *runs)
    assert code == 1
    assert "FAIL s5: no checks.txt" in out
    assert "no seed but the committed one passes" in out


def test_check_line_missing(tmp_path, capsys):
    runs = [pnr_run(tmp_path, "s4", 4, missing=("crossings",)), pnr_run(tmp_path, "s5", 5)]
    code, out = table(capsys, "--release", *runs)
    assert code == 1
    assert "check crossings missing" in out


@pytest.mark.parametrize("line", ["PASSED crossings", "PASS  crossings", "pass crossings", "PASS crossing",
                                  "PASS hold", ""])
def test_unparsed_or_repeated_line(tmp_path, capsys, line):
    lines = ["netlist " + NETLIST] + ["PASS " + check for check in CHECKS] + [line]
    runs = [pnr_run(tmp_path, "s4", 4, lines=lines), pnr_run(tmp_path, "s5", 5)]
    code, out = table(capsys, "--release", *runs)
    assert code == 1
    assert "checks.txt line %d unparsed or repeated" % len(lines) in out


def test_fail_line_with_its_detail(tmp_path, capsys):
    lines = ["netlist " + NETLIST] + ["PASS " + check for check in CHECKS[1:]] + ["FAIL nextpnr status 1"]
    runs = [pnr_run(tmp_path, "s4", 4, lines=lines), pnr_run(tmp_path, "s5", 5)]
    code, out = table(capsys, "--release", *runs)
    assert code == 1
    assert "check nextpnr failed" in out


@pytest.mark.parametrize("status, text", [(None, "no exit_status"), (1, "exited with status 1"),
                                          ("", "exit_status unparsed"), ("done", "exit_status unparsed")])
def test_exit_status(tmp_path, capsys, status, text):
    runs = [pnr_run(tmp_path, "s4", 4, status=status), pnr_run(tmp_path, "s5", 5)]
    code, out = table(capsys, "--release", *runs)
    assert code == 1
    assert text in out


def test_other_seed_of_another_netlist(tmp_path, capsys):
    other = hashlib.sha1(b"an older netlist").hexdigest()
    runs = [pnr_run(tmp_path, "s4", 4), pnr_run(tmp_path, "s5", 5, netlist=other)]
    code, out = table(capsys, "--release", *runs)
    assert code == 1
    assert "netlist %s, not %s" % (other[:12], NETLIST[:12]) in out


def test_runs_of_the_given_netlist(tmp_path, capsys):
    netlist = tmp_path / "rfi_top.json"
    netlist.write_bytes(b"netlist of the runs")
    runs = [pnr_run(tmp_path, "s4", 4), pnr_run(tmp_path, "s5", 5)]
    assert table(capsys, "--release", "--netlist", netlist, *runs)[0] == 0
    netlist.write_bytes(b"netlist synthesized since")
    code, out = table(capsys, "--release", "--netlist", netlist, *runs)
    assert code == 1
    assert "committed seed (s4) does not pass" in out


def test_release_1_0_as_recorded(tmp_path, capsys):
    # Figures and check outcomes of seeds 4 to 7 of release 1.0 (place and
    # route run record). The clock-only check passed them.
    runs = [pnr_run(tmp_path, "s4", 4, failed=("spw_rx_budget",), status=1, adc=114.1, dsp96=102.8, dsp72=82.6,
                    tx100=109.1, rx_nom=96.3, rx_red=121.0, ctrl25=49.6),
            pnr_run(tmp_path, "s5", 5, failed=("nextpnr", "clocks", "report", "tmr_netlist", "spw_rx_budget"),
                    status=1, adc=107.3, dsp96=105.4, dsp72=82.5, tx100=94.1, rx_nom=109.6, rx_red=95.1,
                    ctrl25=47.1),
            pnr_run(tmp_path, "s6", 6, adc=109.2, dsp96=105.0, dsp72=83.6, tx100=100.4, rx_nom=93.8, rx_red=98.1,
                    ctrl25=49.1),
            pnr_run(tmp_path, "s7", 7, failed=("spw_rx_budget",), status=1, adc=104.6, dsp96=105.6, dsp72=82.6,
                    tx100=105.1, rx_nom=88.7, rx_red=95.5, ctrl25=48.9)]
    code, out = table(capsys, *runs)
    assert "3 of 4 runs meet every clock" in out
    code, out = table(capsys, "--release", *runs)
    assert code == 1
    assert "committed seed (s4) does not pass" in out


# FLOW/PNR.SH
def test_script_records_every_check():
    with open(os.path.join(ROOT, "flow", "pnr.sh")) as handle:
        script = handle.read()
    recorded = re.findall(r"^\s*record (\w+) ", script, re.MULTILINE)
    recorded += re.findall(r'echo "(?:PASS|FAIL) (\w+)', script)
    assert sorted(set(recorded)) == sorted(CHECKS)
    assert tuple(pnr_table.CHECKS) == CHECKS


# A nextpnr that stops without writing anything leaves a failed run with its
# status and a checks file that the release check refuses.
def test_pnr_script_records_a_failed_run(tmp_path, capsys):
    tools = tmp_path / "tools"
    tools.mkdir()
    stub = tools / "nextpnr-ecp5"
    stub.write_text("#!/bin/sh\necho 'ERROR: stopped by the test'\nexit 3\n")
    stub.chmod(0o755)
    netlist = tmp_path / "rfi_top.json"
    netlist.write_bytes(b"netlist of the runs")
    run_name = "test_pnr_table_%d" % os.getpid()
    environment = dict(os.environ, PATH="%s:%s" % (tools, os.environ["PATH"]), RUN=run_name,
                       NETLIST=str(netlist))
    folder = os.path.join(ROOT, "build", "pnr", run_name)
    try:
        result = subprocess.run(["bash", os.path.join(ROOT, "flow", "pnr.sh"), "9"], cwd=ROOT, env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        assert result.returncode == 1, result.stdout
        with open(os.path.join(folder, "exit_status")) as handle:
            assert handle.read().strip() == "1"
        with open(os.path.join(folder, "checks.txt")) as handle:
            assert handle.read().splitlines() == ["netlist " + NETLIST, "FAIL nextpnr status 3"]
        code, out = table(capsys, "--release", "--netlist", netlist, folder, pnr_run(tmp_path, "s5", 5))
        assert code == 1
        assert "check spw_rx_budget missing" in out
    finally:
        subprocess.run(["rm", "-rf", folder])


def test_pnr_script_without_its_netlist(tmp_path):
    run_name = "test_pnr_table_none_%d" % os.getpid()
    environment = dict(os.environ, RUN=run_name, NETLIST=str(tmp_path / "none.json"))
    folder = os.path.join(ROOT, "build", "pnr", run_name)
    try:
        result = subprocess.run(["bash", os.path.join(ROOT, "flow", "pnr.sh"), "9"], cwd=ROOT, env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        assert result.returncode == 1, result.stdout
        with open(os.path.join(folder, "exit_status")) as handle:
            assert handle.read().strip() == "1"
        assert not os.path.exists(os.path.join(folder, "checks.txt"))
    finally:
        subprocess.run(["rm", "-rf", folder])
