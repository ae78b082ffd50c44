{
  "top": "sic_top",
  "files": ["rtl/sic_pkg.sv", "rtl/no_such_block.sv", "../outside/top_slicer.sv"],
  "inc": [],
  "bench": {"top": "sic_top_tb", "files": ["tb/sic_top_tb.sv"], "data": ["tests/cases"], "plusargs": ["+test=ring"]},
  "spec": "doc/plan.rst",
  "model": "model/sic_model.py"
}
