import hashlib
import json
import os
import subprocess
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
OPENROAD = os.environ.get("OPENROAD", "openroad")
KLAYOUT_PYTHON = os.environ.get("PYTHON_EXE", "python3")

# the specification's outline with a lane of the routed size
LANE = (133.056, 63.45)
PITCH = LANE[0] + 12
SOUTH_ROW = 45
NORTH_ROW = SOUTH_ROW + LANE[1] + 12
DIE = [0, 0, 6 + 4 * LANE[0] + 3 * 12 + 6, NORTH_ROW + LANE[1] + 10]
KEEPOUT = (LANE[0], 0, LANE[0] + 45, 35)


def run(command):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


def odb_check(script, *arguments):
    return run([OPENROAD, "-python", "-no_init", "-no_splash", HERE / script, *arguments])


def database(tmp_path, name, spec):
    path = tmp_path / f"{name}.json"
    path.write_text(json.dumps(spec))
    status, output = odb_check("synthetic_database.py", path, tmp_path / f"{name}.odb")
    assert status == 0, output
    return tmp_path / f"{name}.odb"


def top_spec():
    insts = []
    for lane in range(8):
        x = 6 + (lane // 2) * PITCH
        insts.append([f"u_lane{lane}", "eq_lane", x, SOUTH_ROW if lane % 2 else NORTH_ROW])
    insts.append(["u_buffer", "BUFx2_ASAP7_75t_L", 300, 10])
    return {
        "die": DIE,
        "masters": {"eq_lane": [*LANE, "BLOCK"], "BUFx2_ASAP7_75t_L": [0.324, 0.27, "CORE"]},
        "insts": insts,
        "pins": [["afe_rx_data[0]", "M5", 200, 0, 200.024, 0.5]],
        "wires": [["n1", "M3", 200, 10, 260, 10.024]],
        "guides": [["n1", "M3", 200, 9, 260, 11]],
        # the west stripe ends on the keep-out's edge, which is allowed
        "special": [["VDD", "M2", 0, 20, KEEPOUT[0], 20.1], ["VSS", "M8", 0, 40, DIE[2], 41.6]],
    }


def lines(output, word):
    return [line for line in output.splitlines() if line.startswith(word)]


# lane utilization

def lane_spec(cells):
    spec = {
        "name": "eq_lane",
        "die": [0, 0, 11.8, 11.8],
        "core": [0.5, 0.5, 11.3, 11.3],
        "masters": {
            "fakeram_256x64": [10.8, 5.4, "BLOCK"],
            "TAPCELL_ASAP7_75t_L": [0.5, 1.0, "CORE_WELLTAP"],
            "FILLER_ASAP7_75t_L": [20.0, 1.0, "CORE_SPACER"],
            "BUFx2_ASAP7_75t_L": [3.0, 1.0, "CORE"],
        },
        "insts": [["u_macro", "fakeram_256x64", 0.5, 0.5], ["tap", "TAPCELL_ASAP7_75t_L", 0.5, 6],
                  ["fill", "FILLER_ASAP7_75t_L", 0.5, 8]],
    }
    spec["insts"] += [[f"u_cell{number}", "BUFx2_ASAP7_75t_L", 2 + number, 6] for number in range(cells)]
    return spec


def test_utilization_passes_at_53_percent(tmp_path):
    status, output = odb_check("lane_utilization.py", "--database", database(tmp_path, "lane", lane_spec(1)))
    assert status == 0, output
    assert "PASS utilization: 53.00%" in output


def test_utilization_fails_below_target(tmp_path):
    status, output = odb_check("lane_utilization.py", "--database", database(tmp_path, "lane", lane_spec(0)))
    assert status == 1, output
    assert "FAIL utilization: 50.43%" in output


def test_utilization_fails_without_database(tmp_path):
    status, output = odb_check("lane_utilization.py", "--database", tmp_path)
    assert status == 2, output


# channels

def test_channels_pass_at_12_um(tmp_path):
    status, output = odb_check("channels.py", "--database", database(tmp_path, "top", top_spec()))
    assert status == 0, output
    assert len(lines(output, "PASS u_lane")) == 10


def test_channels_fail_when_wide(tmp_path):
    spec = top_spec()
    for inst in spec["insts"]:
        if inst[0] in ("u_lane6", "u_lane7"):
            inst[2] += 0.5
    status, output = odb_check("channels.py", "--database", database(tmp_path, "top", spec))
    assert status == 1, output
    assert lines(output, "FAIL") == ["FAIL u_lane4 to u_lane6: east-west channel 12.500 um (0 to 12)",
                                     "FAIL u_lane5 to u_lane7: east-west channel 12.500 um (0 to 12)"]


def test_channels_fail_on_overlap(tmp_path):
    spec = top_spec()
    spec["insts"][0][3] -= 13
    status, output = odb_check("channels.py", "--database", database(tmp_path, "top", spec))
    assert status == 1, output
    assert "FAIL u_lane1 to u_lane0: north-south channel -1.000 um (0 to 12)" in output


def test_channels_fail_on_missing_lane(tmp_path):
    spec = top_spec()
    del spec["insts"][7]
    status, output = odb_check("channels.py", "--database", database(tmp_path, "top", spec))
    assert status == 2, output


# outline

def test_outline_passes(tmp_path):
    lane = database(tmp_path, "lane", {"name": "eq_lane", "die": [0, 0, *LANE]})
    status, output = odb_check("outline.py", "--top", database(tmp_path, "top", top_spec()), "--lane", lane)
    assert status == 0, output
    assert len(lines(output, "PASS")) == 3


def test_outline_fails_on_square_top_and_tall_lane(tmp_path):
    spec = top_spec()
    spec["die"][3] = 300
    lane = database(tmp_path, "lane", {"name": "eq_lane", "die": [0, 0, LANE[0], 90]})
    status, output = odb_check("outline.py", "--top", database(tmp_path, "top", spec), "--lane", lane)
    assert status == 1, output
    assert [line.split(":")[0] for line in lines(output, "FAIL")] == \
        ["FAIL top outline", "FAIL lane outline", "FAIL lane in the top"]


# keep-out in the database

def test_keepout_passes_when_clear(tmp_path):
    status, output = odb_check("keepout.py", "--database", database(tmp_path, "top", top_spec()))
    assert status == 0, output
    assert "keep-out 133.056 0.000 178.056 35.000 um" in output
    assert len(lines(output, "PASS")) == 4


@pytest.mark.parametrize("kind, entry, item", [
    ("insts", ["u_intruder", "BUFx2_ASAP7_75t_L", 150, 10], "instances"),
    ("pins", ["afe_tx_data[0]", "M5", 150, 0, 150.024, 0.5], "pin shapes"),
    ("wires", ["n2", "M4", 120, 30, 140, 30.024], "routed wire shapes"),
    ("special", ["VDD", "M9", 0, 10, DIE[2], 11.6], "special wire shapes and grid"),
])
def test_keepout_fails_on_intruder(tmp_path, kind, entry, item):
    spec = top_spec()
    spec[kind].append(entry)
    status, output = odb_check("keepout.py", "--database", database(tmp_path, "top", spec))
    assert status == 1, output
    assert [line.split(":")[0] for line in lines(output, "FAIL")] == [f"FAIL {item}"]


def test_keepout_judges_guides_before_routing(tmp_path):
    spec = top_spec()
    spec["wires"] = []
    spec["guides"].append(["n2", "M4", 120, 30, 140, 32])
    status, output = odb_check("keepout.py", "--database", database(tmp_path, "top", spec))
    assert status == 1, output
    assert "FAIL route guides (not routed yet): 1 of 2 inside on M4 (n2)" in output


def test_keepout_fails_without_routing_or_grid(tmp_path):
    spec = top_spec()
    spec["wires"] = []
    spec["guides"] = []
    spec["special"] = []
    status, output = odb_check("keepout.py", "--database", database(tmp_path, "top", spec))
    assert status == 1, output
    assert len(lines(output, "FAIL")) == 2


# keep-out in the GDS

GDS_WRITER = """
import sys
import klayout.db as kdb
die, lane, rows, stripe = {die}, {lane}, {rows}, {stripe}
layout = kdb.Layout()
layout.dbu = 0.00025
def box(*values):
    return kdb.DBox(*values)
top = layout.create_cell("visor_eq")
cell = layout.create_cell("eq_lane")
die_layer = layout.layer(235, 0)
top.shapes(die_layer).insert(box(*die))
cell.shapes(die_layer).insert(box(0, 0, *lane))
cell.shapes(layout.layer(19, 0)).insert(box(1, 1, 2, 2))
for column in range(4):
    for y in rows:
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(6 + column * {pitch}, y)))
if stripe:
    top.shapes(layout.layer(90, 0)).insert(box(*stripe))
layout.write(sys.argv[1])
"""


def gds(tmp_path, stripe):
    script = GDS_WRITER.format(die=tuple(DIE), lane=LANE, rows=(SOUTH_ROW, NORTH_ROW), pitch=PITCH, stripe=stripe)
    (tmp_path / "writer.py").write_text(script)
    status, output = run([KLAYOUT_PYTHON, tmp_path / "writer.py", tmp_path / "top.gds"])
    assert status == 0, output
    return tmp_path / "top.gds"


def test_keepout_gds_passes_when_clear(tmp_path):
    status, output = run([KLAYOUT_PYTHON, HERE / "keepout_gds.py", "--gds", gds(tmp_path, (0, 50, DIE[2], 51.6))])
    assert status == 0, output
    assert lines(output, "PASS") == ["PASS M1 (19/0): 0 polygons inside, 0.000 um2",
                                     "PASS M9 (90/0): 0 polygons inside, 0.000 um2"]


def test_keepout_gds_fails_on_grid_stripe(tmp_path):
    status, output = run([KLAYOUT_PYTHON, HERE / "keepout_gds.py", "--gds", gds(tmp_path, (0, 10, DIE[2], 11.6))])
    assert status == 1, output
    assert "FAIL M9 (90/0): 1 polygons inside, 72.000 um2" in output


def test_keepout_gds_fails_without_file(tmp_path):
    status, output = run([KLAYOUT_PYTHON, HERE / "keepout_gds.py", "--gds", tmp_path / "none.gds"])
    assert status == 2, output


# SLVT share

def cells_spec(slvt):
    masters = {"INVx1_ASAP7_75t_SL": [0.162, 0.27, "CORE"], "INVx1_ASAP7_75t_L": [0.162, 0.27, "CORE"],
               "FILLER_ASAP7_75t_SL": [0.054, 0.27, "CORE_SPACER"], "TAPCELL_ASAP7_75t_SL": [0.054, 0.27, "CORE_WELLTAP"],
               "fakeram_256x64": [10, 10, "BLOCK"]}
    insts = [[f"u_cell{number}", "INVx1_ASAP7_75t_SL" if number < slvt else "INVx1_ASAP7_75t_L", number, 0]
             for number in range(10)]
    insts += [[f"fill{number}", "FILLER_ASAP7_75t_SL", number, 1] for number in range(20)]
    insts += [[f"tap{number}", "TAPCELL_ASAP7_75t_SL", number, 2] for number in range(5)]
    insts.append(["u_macro", "fakeram_256x64", 0, 5])
    return {"name": "eq_lane", "die": [0, 0, 30, 30], "masters": masters, "insts": insts}


def test_slvt_share_counts_logic_cells_only(tmp_path):
    status, output = odb_check("slvt_share.py", database(tmp_path, "lane", cells_spec(2)))
    assert status == 0, output
    assert "PASS eq_lane: 2 of 10 cells SLVT, 20.00% (at most 28%); L 8, SL 2" in output


def test_slvt_share_fails_above_limit(tmp_path):
    status, output = odb_check("slvt_share.py", database(tmp_path, "lane", cells_spec(3)))
    assert status == 1, output
    assert "FAIL eq_lane: 3 of 10 cells SLVT, 30.00%" in output


# IR drop of both levels

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def sign_off_run(folder, root, database_name, drops, rows):
    (folder / "ir").mkdir(parents=True)
    database_file = root / database_name
    database_file.write_bytes(database_name.encode())
    items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{drop:.4f} % (at most 5), at x"}
             for rail, drop in drops.items()]
    report = {"figures": {"ir_drop_pct": max(drops.values())},
              "checks": {"ir": {"status": "pass", "items": items}},
              "inputs": {database_name: hashlib.sha256(database_file.read_bytes()).hexdigest()}}
    (folder / "report.json").write_text(json.dumps(report))
    for rail, supply in (("VDD", 0.7), ("VSS", 0.0)):
        (folder / "ir" / f"{rail}.log").write_text(f"Net : {rail}\nSupply voltage   : {supply:.2e} V\n")
        text = VOLTAGE_HEADER + "".join(f"{name},{rail},M1,1.0,1.0,{voltage:.6f}\n" for name, voltage in rows[rail])
        (folder / "ir" / f"{rail}.voltage.csv").write_text(text)


def ir_runs(tmp_path, top_vdd=0.686, lanes=8):
    lane_rows = {"VDD": [("u_ffe_0", 0.6944), ("u_ffe_1", 0.699)], "VSS": [("u_ffe_0", 0.0049)]}
    sign_off_run(tmp_path / "lane", tmp_path, "lane.odb", {"VDD": 0.8, "VSS": 0.7}, lane_rows)
    top_rows = {"VDD": [(f"u_lane{lane}", top_vdd if lane == 3 else 0.69) for lane in range(lanes)],
                "VSS": [(f"u_lane{lane}", 0.007) for lane in range(lanes)]}
    # the top's own cells may drop more, but only the lanes' pins are added
    top_rows["VDD"].append(("u_rx_fifo_cell", 0.6))
    sign_off_run(tmp_path / "top", tmp_path, "top.odb", {"VDD": 14.29, "VSS": 1.0}, top_rows)


def ir_sum(tmp_path):
    return run(["python3", HERE / "ir_sum.py", "--lane", tmp_path / "lane", "--top", tmp_path / "top",
                "--root", tmp_path])


def test_ir_sum_passes(tmp_path):
    ir_runs(tmp_path)
    status, output = ir_sum(tmp_path)
    assert status == 0, output
    assert "PASS VDD: lane 0.800% (worst inside the lane) + top 2.000% (worst at a lane's pins, u_lane3) = 2.800%" in output
    assert "PASS VSS: lane 0.700% (worst inside the lane) + top 1.000%" in output


def test_ir_sum_fails_above_limit(tmp_path):
    ir_runs(tmp_path, top_vdd=0.6839)
    status, output = ir_sum(tmp_path)
    assert status == 1, output
    assert "FAIL VDD: lane 0.800% (worst inside the lane) + top 2.300%" in output


def test_ir_sum_fails_without_top_run(tmp_path):
    ir_runs(tmp_path)
    (tmp_path / "top" / "report.json").unlink()
    status, output = ir_sum(tmp_path)
    assert status == 2, output
    assert "the run has not been made" in output


def test_ir_sum_fails_on_missing_lane(tmp_path):
    ir_runs(tmp_path, lanes=7)
    status, output = ir_sum(tmp_path)
    assert status == 2, output


def test_ir_sum_fails_on_older_database(tmp_path):
    ir_runs(tmp_path)
    (tmp_path / "top.odb").write_bytes(b"rebuilt")
    status, output = ir_sum(tmp_path)
    assert status == 2, output
    assert "was run on an older top.odb" in output


def test_ir_sum_fails_on_unreadable_voltage_file(tmp_path):
    ir_runs(tmp_path)
    with (tmp_path / "top" / "ir" / "VSS.voltage.csv").open("a") as handle:
        handle.write("u_lane0,VSS,0.9\n")
    status, output = ir_sum(tmp_path)
    assert status == 2, output
    assert "unreadable line" in output
