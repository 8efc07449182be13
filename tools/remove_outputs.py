import re
import sys

# the named outputs of the first module become plain wires, so that their drivers stay
names = sys.argv[1:]
text = sys.stdin.read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
missing = [name for name in names if name not in ports]
if missing:
    sys.exit(f"remove_outputs: no port {' '.join(missing)}")
kept = ",\n    ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]
for name in names:
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(name)};", rf"\1wire\2 {name};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove_outputs: {name} is no output")
sys.stdout.write(text)
