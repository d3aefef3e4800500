# Post-route scripts of flow/pnr.sh, run in turn in nextpnr's own namespace

for script in ("flow/hold_capture.py", "flow/crossing_capture.py"):
    with open(script) as handle:
        exec(compile(handle.read(), script, "exec"))
