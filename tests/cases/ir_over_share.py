import json
import sys
import tomllib

level, target = sys.argv[1:3]
with open(f"signoff/{level}.limits.toml", "rb") as stream:
    limit = tomllib.load(stream)["limits"]["ir_drop_pct"]
items = [{"name": f"drop/{net}", "status": "fail" if share > limit else "pass",
          "text": f"{share:.5g} % (at most {limit:g}), {share * 6.3:.3g} mV at u_cell ({10.0:g}, {20.0:g})"}
         for net, share in (("VDD", 1.5 * limit), ("VSS", 0.5 * limit))]
report = {"name": level, "verdict": "FAIL", "checks": {"ir": {"status": "fail", "items": items}}}
with open(target, "w") as stream:
    json.dump(report, stream, indent=1)
print(f"wrote a sign-off report with drop/VDD at {1.5 * limit:g}% against {limit:g}%")
