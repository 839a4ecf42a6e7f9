import subprocess
import sys
from pathlib import Path

SUMMARY = Path(__file__).with_name("summary.py")

GOOD = """corner slow
mode func
lanes 8
setup_wns_ps 12.5
setup_tns_ps 0.0
hold_wns_ps 3.1
hold_tns_ps 0.0
top_setup_wns_ps 40.1
top_hold_wns_ps 5.2
boundary u_lane0 rx_sample max 150.2 u_rx_fifo.read_data[0] u_lane0.u_rx.sample[0]
boundary u_lane0 rx_sample min 20.4 u_rx_fifo.read_data[0] u_lane0.u_rx.sample[0]
boundary u_lane1 ft_dac_in max unconstrained
"""


def run(tmp_path, text):
    report = tmp_path / "func.slow.txt"
    report.write_text(text)
    return subprocess.run([sys.executable, str(SUMMARY), str(report), "--out", str(tmp_path / "summary.txt")],
                          capture_output=True, text=True)


def test_good_report_passes(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout
    assert "misses: none" in (tmp_path / "summary.txt").read_text()


def test_setup_miss_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("setup_wns_ps 12.5", "setup_wns_ps -0.4"))
    assert result.returncode == 1
    assert "setup -0.4 ps" in result.stdout


def test_hold_miss_fails(tmp_path):
    assert run(tmp_path, GOOD.replace("hold_wns_ps 3.1", "hold_wns_ps -2.0")).returncode == 1


def test_missing_lane_fails(tmp_path):
    assert run(tmp_path, GOOD.replace("lanes 8", "lanes 7")).returncode == 1


def test_truncated_report_fails(tmp_path):
    result = run(tmp_path, GOOD.split("hold_wns_ps")[0])
    assert result.returncode == 1
    assert "no hold_wns_ps" in result.stdout


def test_unreadable_line_fails(tmp_path):
    assert run(tmp_path, GOOD + "Error: something went wrong\n").returncode == 1


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SUMMARY), str(tmp_path / "none.txt"), "--out",
                             str(tmp_path / "summary.txt")], capture_output=True, text=True)
    assert result.returncode == 1


def test_missing_top_figures_fail(tmp_path):
    result = run(tmp_path, GOOD.replace("top_hold_wns_ps 5.2\n", ""))
    assert result.returncode == 1
    assert "no top_hold_wns_ps" in result.stdout
