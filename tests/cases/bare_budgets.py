import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
if count == 0:
    sys.exit(f"no reference pins in {source}")
open(target, "w").write(text)
print(f"{count} port delays of {source} kept as bare budgets")
