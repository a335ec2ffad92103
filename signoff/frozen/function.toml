# a functional ECO adds cells beside the registers, so only the start's pins and outline are kept
[frozen]
start = "$eco/start.def"
keep = ["pins", "outline"]
