#!/usr/bin/env python3
# File list of the peak run on the final netlist

import argparse
import sys
from pathlib import Path

import signoff_netlist

MACRO_MODELS = Path("sim/macros")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", default="tb/match_engine_tb.sv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    netlist = Path(arguments.netlist)
    bench = Path(arguments.bench)

    # Check the sources, then write the cell models in every flavour
    macros = sorted(MACRO_MODELS.glob("*.v"))
    missing = [str(path) for path in [netlist, bench] if not path.is_file()]
    if missing or len(macros) != 3:
        print(f"ir_map_bench: FAIL: missing {', '.join(missing) or 'macro models'}", flush=True)
        return 1
    try:
        models = signoff_netlist.cell_models(out / "models")
    except signoff_netlist.NetlistError as error:
        print(f"ir_map_bench: FAIL: {error}", flush=True)
        return 1

    # List the include folder of the bench first
    signoff_netlist.write_file_list(out / "files.f", models + macros + [netlist, bench])
    listed = (out / "files.f").read_text()
    (out / "files.f").write_text(f"-I{bench.parent.resolve()}\n{listed}")
    print(f"ir_map_bench: wrote {out / 'files.f'}: {len(models)} cell models, {len(macros)} macro models, {netlist}",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
