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
SP512 = ROOT / "sp512" / "cases"        # alc_cluster_sp512, 1,024 halfwords a bank
NAMES = ["fir", "fir_short", "alu_ops", "mul_ops", "div_ops", "latency", "collide",
         "scratch", "backtoback"] + [f"random_{index}" for index in range(6)] + [
         "frames_100", "frames_101", "thresholds_1", "thresholds_256", "midupdate"]
FILES = ["program.hex", "in.hex", "out.hex", "meta.hex"]


@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    gen_cases.generate(folder, gen_cases.read_depth())
    return folder


@pytest.fixture(scope="module")
def fresh_sp512(tmp_path_factory):
    folder = tmp_path_factory.mktemp("sp512")
    gen_cases.generate(folder, gen_cases.read_depth(), halfwords=1024)
    return folder


def test_case_list_is_complete():
    depth = gen_cases.read_depth()
    assert [case.name for case in all_cases(depth)] == NAMES
    assert [case.name for case in all_cases(depth, 1024)] == NAMES
    assert sorted(p.name for p in CASES.iterdir() if p.is_dir()) == sorted(NAMES)
    assert sorted(p.name for p in SP512.iterdir() if p.is_dir()) == sorted(NAMES)


def stale_files(committed, generated):
    return [name for name in FILES
            if (committed / name).read_bytes() != (generated / name).read_bytes()]


@pytest.mark.parametrize("name", NAMES)
def test_committed_case_is_current(fresh, name):
    assert stale_files(CASES / name, fresh / name) == [], f"{name} is stale, run make cases"


@pytest.mark.parametrize("name", NAMES)
def test_sp512_case_is_current(fresh_sp512, name):
    assert stale_files(SP512 / name, fresh_sp512 / name) == [], \
        f"sp512/cases/{name} is stale, run make cases-sp512"


def test_sp512_readme_is_current(fresh, fresh_sp512):
    assert (SP512 / "README.rst").read_text() == (fresh_sp512 / "README.rst").read_text()
    # tests/cases/README.rst is written by hand
    assert not (fresh / "README.rst").exists()


def read_case(folder, name):
    lines = {file_name: (folder / name / file_name).read_text().splitlines()
             for file_name in FILES}
    meta = [int(line, 16) for line in lines["meta.hex"]]
    return lines, meta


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


@pytest.mark.parametrize("name", NAMES)
def test_sp512_case_format(name):
    lines, meta = read_case(SP512, name)
    assert len(meta) == 16
    assert all(len(line) == 28 for line in lines["program.hex"])
    for file_name in ("in.hex", "out.hex", "meta.hex"):
        assert all(len(line) == 8 for line in lines[file_name])
    assert meta[0:3] == [len(lines[file_name]) for file_name in ("program.hex", "in.hex",
                                                                  "out.hex")]
    assert meta[7] == gen_cases.read_depth()
    assert meta[14] == 1024 and meta[15] == 0
    # 91-bit settings: bits 90:64 in words 6 and 11, no clear request
    assert meta[6] >> 24 == 0 and meta[11] >> 24 == 0
    settings = Settings.unpack(meta[4] | meta[5] << 32 | meta[6] << 64, 1024)
    assert settings.pack() == meta[4] | meta[5] << 32 | meta[6] << 64


@pytest.mark.parametrize("name", NAMES)
def test_depth_dependence_is_listed(name):
    """Only the listed cases change their expected output with the bank depth."""
    released, released_meta = read_case(CASES, name)
    derivative, derivative_meta = read_case(SP512, name)
    assert derivative_meta[3] == released_meta[3]
    changed = derivative["out.hex"] != released["out.hex"]
    assert changed == (name in gen_cases.DEPTH_DEPENDENT)
    # Besides the fill, which writes twice as many halfwords, the programs
    # are those of the released cases
    fills = name in ("collide", "scratch", "midupdate") or name.startswith("random")
    extra = 2 * 512 if fills else 0
    fill = 6 + 2 * 512 + 1
    assert derivative_meta[0] == released_meta[0] + extra
    if fills:
        assert derivative["program.hex"][:6] == released["program.hex"][:6]
        assert derivative["program.hex"][extra + fill:] == released["program.hex"][fill:]
    assert len(derivative["out.hex"]) == len(released["out.hex"])
    assert derivative_meta[8] == (released_meta[8] + extra if released_meta[8] else 0)
    if not fills:
        assert derivative["program.hex"] == released["program.hex"]
        assert derivative["in.hex"] == released["in.hex"]
    # Outside the random cases, whose settings are drawn at random, the
    # settings are the same apart from the upper bounds
    for first in (4, 9):
        words = [meta[first] | meta[first + 1] << 32 | meta[first + 2] << 64
                 for meta in (released_meta, derivative_meta)]
        old, new = Settings.unpack(words[0]), Settings.unpack(words[1], 1024)
        assert (old.in_frame, old.out_frame) == (new.in_frame, new.out_frame)
        if not name.startswith("random"):
            old.sp0_upper, old.sp1_upper = new.sp0_upper, new.sp1_upper
            old.halfwords = 1024
            assert old == new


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


@pytest.mark.parametrize("halfwords, bounds", [
    (512, (100, 40, 7, 300)), (512, (0, 511, 0, 511)),
    (1024, (100, 40, 7, 300)), (1024, (600, 1023, 900, 700)), (1024, (0, 1023, 0, 1023))])
def test_fill_reaches_every_halfword(halfwords, bounds):
    from model.cluster import Cluster
    from model.program import Schedule
    settings = Settings(sp0_lower=bounds[0], sp0_upper=bounds[1], sp1_lower=bounds[2],
                        sp1_upper=bounds[3], halfwords=halfwords)
    schedule = Schedule()
    end = schedule.fill_scratchpad(0, settings)
    assert end == 6 + 2 * halfwords + 1
    cluster = Cluster(16, schedule.inbound(), settings)
    cluster.run(schedule.words())
    assert all(len(written) == halfwords for written in cluster.spad_written)
    assert all(len(set(bank)) == halfwords for bank in cluster.spad)
    assert cluster.pointer == [bounds[0], bounds[2]]


def test_derivative_cases_use_the_whole_bank():
    """Bounds, fills and accesses of the derivative reach above halfword 511."""
    from model import cluster as cluster_module
    depth = gen_cases.read_depth()
    cases = {case.name: case for case in all_cases(depth, 1024)}
    for name in ["scratch", "collide"] + [f"random_{index}" for index in range(6)]:
        case = cases[name]
        cluster = cluster_module.Cluster(depth, case.inbound, case.settings)
        fill = 6 + 2 * 1024 + 1
        cluster.run(case.words[:fill])
        assert all(len(written) == 1024 for written in cluster.spad_written), name
        pointers = set()
        for word in case.words[fill:]:
            cluster.step(word)
            pointers.update(cluster.pointer)
        assert max(pointers) >= 512, name
    for index in range(6):
        settings = cases[f"random_{index}"].settings
        assert max(settings.bounds(0) + settings.bounds(1)) >= 512
