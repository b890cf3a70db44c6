import re
import sys

top, port = sys.argv[1:3]
text = sys.stdin.read()

# header
found = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
if not found:
    sys.exit(f"no module {top}")
start = found.start()
end = text.index(";", start)
header = text[start:end]
opening = header.index("(")
names = [name.strip() for name in header[opening + 1:header.rindex(")")].split(",")]
if port not in names:
    sys.exit(f"{port} is not a port of {top}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:start] + header[:opening + 1] + kept + ")" + text[end:]

# declaration
declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"no output declaration of {port}")

sys.stdout.write(text)
