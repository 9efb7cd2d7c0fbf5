# ----------------------------------------------------------------------------
# test_cases.py  Committed vectors against a fresh generation
# ----------------------------------------------------------------------------

from pathlib import Path

import pytest

from model import gen_cases
from model.cases import Case, all_cases
from model.isa import assemble, nop
from model.settings import Settings
from model.streams import StreamError

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
NAMES = ["fir", "fir_short", "alu_ops", "mul_ops", "div_ops", "latency", "collide",
         "scratch", "backtoback"] + [f"random_{index}" for index in range(6)] + [
         "frames_100", "frames_101", "thresholds_1", "thresholds_256", "midupdate"]
FILES = ["program.hex", "in.hex", "out.hex", "meta.hex"]


@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    gen_cases.generate(folder, gen_cases.read_depth())
    return folder


def test_case_list_is_complete():
    depth = gen_cases.read_depth()
    assert [case.name for case in all_cases(depth)] == NAMES
    assert sorted(p.name for p in CASES.iterdir() if p.is_dir()) == sorted(NAMES)


def stale_files(committed, generated):
    return [name for name in FILES
            if (committed / name).read_bytes() != (generated / name).read_bytes()]


@pytest.mark.parametrize("name", NAMES)
def test_committed_case_is_current(fresh, name):
    assert stale_files(CASES / name, fresh / name) == [], f"{name} is stale, run make cases"


@pytest.mark.parametrize("name", NAMES)
def test_case_format(name):
    lines = {file_name: (CASES / name / file_name).read_text().splitlines()
             for file_name in FILES}
    meta = [int(line, 16) for line in lines["meta.hex"]]
    assert len(meta) == 16
    assert all(len(line) == 28 for line in lines["program.hex"])
    for file_name in ("in.hex", "out.hex", "meta.hex"):
        assert all(len(line) == 8 for line in lines[file_name])
    assert meta[0] == len(lines["program.hex"])
    assert meta[1] == len(lines["in.hex"])
    assert meta[2] == len(lines["out.hex"])
    assert meta[7] == gen_cases.read_depth()
    assert meta[6] >> 20 == 0 and meta[14] == meta[15] == 0
    assert all(int(line, 16) == 0 for line in lines["program.hex"][-20:])


def test_fir_window():
    meta = [int(line, 16) for line in (CASES / "fir" / "meta.hex").read_text().split()]
    first, last = meta[12], meta[13]
    assert (last - first + 1) % 8 == 0 and last - first > 1000
    assert meta[2] * 2 >= 256


# ============================================================================
# Generator faults
# ============================================================================

def test_stale_vector_is_detected(fresh, tmp_path):
    for name in FILES:
        (tmp_path / name).write_bytes((fresh / "latency" / name).read_bytes())
    lines = (tmp_path / "out.hex").read_text().splitlines()
    lines[0] = f"{int(lines[0], 16) ^ 1:08x}"
    (tmp_path / "out.hex").write_text("\n".join(lines) + "\n")
    assert stale_files(tmp_path, fresh / "latency") == ["out.hex"]


def test_missing_depth_fails(tmp_path):
    package = tmp_path / "alc_pkg.sv"
    package.write_text("package alc_pkg;\nendpackage\n")
    with pytest.raises(gen_cases.GenerationError):
        gen_cases.read_depth(package)


def test_unflushed_program_fails():
    case = Case("bad", [assemble("alu0 add 1 2 -> out")], [], Settings())
    with pytest.raises(gen_cases.GenerationError):
        gen_cases.build(case, 16)


def test_unpopped_inbound_fails():
    case = Case("bad", [nop()] * 20, [1, 2], Settings())
    with pytest.raises(StreamError):
        gen_cases.build(case, 16)


def test_open_outbound_frame_fails():
    words = [assemble("alu0 cmpeq 31 31 -> out")] + [nop()] * 20
    case = Case("bad", words, [], Settings(out_frame=2))
    case.auto_out_frame = False
    with pytest.raises(StreamError):
        gen_cases.build(case, 16)


def test_explain_names_the_source(capsys):
    from model.explain import explain
    explain("latency", gen_cases.read_depth(), 0, 0)
    text = capsys.readouterr().out
    assert text.startswith("word 0 = 03ef2222")
    assert "alu0 of word" in text


def test_unwritten_scratchpad_read_fails():
    words = [assemble("mem sprd0")] + [nop()] * 20
    with pytest.raises(gen_cases.GenerationError):
        gen_cases.build(Case("bad", words, [], Settings()), 16)


def test_fill_reaches_every_halfword():
    from model.cluster import Cluster
    from model.program import Schedule
    settings = Settings(sp0_lower=100, sp0_upper=40, sp1_lower=7, sp1_upper=300)
    schedule = Schedule()
    schedule.fill_scratchpad(0, settings)
    cluster = Cluster(16, schedule.inbound(), settings)
    cluster.run(schedule.words())
    assert all(len(written) == 512 for written in cluster.spad_written)
    assert len(set(cluster.spad[0])) == 512
    assert cluster.pointer == [100, 7]
