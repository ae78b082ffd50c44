# Floorplan check on a broken node floorplan
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "floorplan_bad")


def test_broken_floorplan_fails():
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "node",
         "--def", os.path.join(CASE, "3_place.def"), "--root", ROOT],
        capture_output=True, text=True, cwd=ROOT)
    print(result.stdout)
    assert result.returncode == 1
    for failure in ("FAIL pin sides", "FAIL macro places and orientations",
                    "FAIL no cell within the 2.0 um keep-out", "FAIL utilization",
                    "FAIL 8 scan chains", "chain_out_valid is on the N edge, not E",
                    "u_mf/u_channel_store.u_macro is N, not FN",
                    "ends on u_chain/out_valid$_DFF_P_, not a lockup latch"):
        assert failure in result.stdout
