import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

LOG = """\
rate: window 134.000 us to 1135.912 us, sender 100 ppm
rate: port 0: 1491 frames in 1001.812 us, 1488244 frames/s, payload 2.98 MB/s, line occupancy 99.9900%
rate: port 1: 1491 frames in 1001.812 us, 1488244 frames/s, payload 2.98 MB/s, line occupancy 99.9900%
rate: port 2: 1491 frames in 1001.812 us, 1488244 frames/s, payload 2.98 MB/s, line occupancy 99.9900%
rate: port 3: 1491 frames in 1001.812 us, 1488244 frames/s, payload 2.98 MB/s, line occupancy 99.9900%
rate: all ports: 5952976 frames/s, payload 11.91 MB/s
rate: placed 8.93 MB/s, completion records 95.25 MB/s
rate: cells in use: peak 301 of 576, mean 280.1 in the first half of the window and 281.0 in the second
rate: every cell free 44.100 us after the last frame ends
rate: in flight: peak 41 descriptor requests, 330 translation requests, 360 emulator requests, 120 of 384 pool entries
rate: request to response: descriptors mean 5.20 us, longest 6.10 us; translations mean 45.90 us, longest 47.20 us
rate: completions: 6560 of 6560 records, at most 47.31 us after the end of the frame of the same number (record 17), at most 0 records behind, bound 90 us
rate: completions after the traffic: 6560 of 6560 records by 130.000 us after the last frame ends, the last at 46.020 us, limit 2000 us
rate: every record written 46.020 us after the last frame ends
rate: sdram: 138000 cycles, 21.00 M activations/s, 12.00 M reads/s, 14.00 M writes/s, 21.00 M precharges/s, 0.133 M refreshes/s
rate: sdram: commands in 40.00% of cycles, data in 30.00% of cycles, 300.0 MB/s of 1000
8812 passed, 0 failed
"""


def table(tmp_path, text):
    log = tmp_path / "rate_pages_in_step" / "sim.log"
    log.parent.mkdir()
    log.write_text(text)
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "rate_table.py"), str(log)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_full_log_gives_its_row(tmp_path):
    code, out = table(tmp_path, LOG)
    assert code == 0, out
    assert "| 6560 of 6560 | 47.31 (90) | 0 |" in out


def test_log_without_the_completion_figure_fails(tmp_path):
    text = "".join(line + "\n" for line in LOG.splitlines() if "completions:" not in line)
    code, out = table(tmp_path, text)
    assert code == 1
    assert "no figure for records" in out


def test_log_without_the_resume_figure_fails(tmp_path):
    text = "".join(line + "\n" for line in LOG.splitlines() if "after the traffic" not in line)
    code, out = table(tmp_path, text)
    assert code == 1
    assert "no figure for resume" in out


def test_stalled_run_shows_its_records(tmp_path):
    text = LOG.replace("6560 of 6560 records, at most 47.31", "1719 of 4000 records, at most 812.40")
    text = text.replace("at most 0 records behind", "at most 2281 records behind")
    text = text.replace("8812 passed, 0 failed", "5100 passed, 4021 failed")
    text = text.replace("6560 of 6560 records by 130.000 us after the last frame ends, the last at 46.020 us",
                        "1719 of 4000 records by 2000.000 us after the last frame ends, the last at 278.088 us")
    stop = "FAIL rate: completions stopped at 1719 of 4000 records, the last at 412.000 us"
    text = text.replace("rate: every record written 46.020 us after the last frame ends", stop)
    code, out = table(tmp_path, text)
    assert code == 0, out
    assert "| 1719 of 4000 | 812.40 (90) | 2281 |" in out
    assert "5100 passed, 4021 failed" in out
    assert f"rate_pages_in_step: {stop}" in out


def test_log_cut_short_fails(tmp_path):
    code, out = table(tmp_path, LOG[:LOG.index("rate: completions")])
    assert code == 1
    assert "records" in out and "result" in out
