import re
import sys

source, index, target = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(r"\n\s*sb_slice \\gen_slice\[" + index + r"\]\.u_slice\s*\(.*?\);", re.S)
text, count = pattern.subn("", text)
if count != 1:
    sys.exit(f"slice {index} found {count} times in {source}")
open(target, "w").write(text)
print(f"dropped slice {index} from {source}")
