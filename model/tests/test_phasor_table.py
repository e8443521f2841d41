import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def test_rtl_quarter_wave_table_matches_model():
    result = subprocess.run(
        [sys.executable, str(ROOT / 'model' / 'gen_phasor_table.py'), '--check'],
        capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
