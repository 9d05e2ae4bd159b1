import os
import shutil

import pytest

from anadyr.run import compare, run_directory, EXPECT_FILES
from gen_cases import CASES, CASES_DIR


@pytest.mark.parametrize("name", [case["name"] for case in CASES])
def test_committed_case_matches_model(name):
    directory = os.path.join(CASES_DIR, name)
    mismatches = compare(directory, run_directory(directory))
    assert mismatches == []


@pytest.fixture(scope="module")
def expected():
    return run_directory(os.path.join(CASES_DIR, "tx_static"))


@pytest.mark.parametrize("name", [name for name, _ in EXPECT_FILES.values()])
def test_check_fails_on_corrupted_file(tmp_path, expected, name):
    shutil.copytree(os.path.join(CASES_DIR, "tx_static"), tmp_path, dirs_exist_ok=True)
    path = tmp_path / name
    lines = path.read_text().splitlines()
    last = lines[-1]
    lines[-1] = last[:-1] + ("0" if last[-1] != "0" else "1")
    path.write_text("\n".join(lines) + "\n")
    mismatches = compare(str(tmp_path), expected)
    assert len(mismatches) == 1 and mismatches[0].startswith(name)


def test_check_fails_on_missing_file(tmp_path, expected):
    shutil.copytree(os.path.join(CASES_DIR, "tx_static"), tmp_path, dirs_exist_ok=True)
    (tmp_path / "expect_status.hex").unlink()
    assert compare(str(tmp_path), expected) == ["expect_status.hex: missing"]


def test_check_fails_on_changed_input(tmp_path):
    shutil.copytree(os.path.join(CASES_DIR, "tx_static"), tmp_path, dirs_exist_ok=True)
    path = tmp_path / "config.hex"
    lines = path.read_text().splitlines()
    lines[1] = "00000040"
    path.write_text("\n".join(lines) + "\n")
    assert compare(str(tmp_path), run_directory(str(tmp_path))) != []


@pytest.mark.parametrize("line,status_line", [(3, 2), (4, 3), (7, 3)])
def test_check_reads_the_pilot_registers(tmp_path, line, status_line):
    """Clearing PILOT_CFG of the quarter case changes REF_RESULT; a pilot word, REF_MATCH."""
    shutil.copytree(os.path.join(CASES_DIR, "quarter"), tmp_path, dirs_exist_ok=True)
    path = tmp_path / "config.hex"
    lines = path.read_text().splitlines()
    assert len(lines) == 8 and lines[line] != "00000000"
    lines[line] = "00000000"
    path.write_text("\n".join(lines) + "\n")
    mismatches = compare(str(tmp_path), run_directory(str(tmp_path)))
    assert any(text.startswith(f"expect_status.hex line {status_line}:") for text in mismatches)
