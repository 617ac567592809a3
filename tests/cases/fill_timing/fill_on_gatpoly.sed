# Every fill shape on GatPoly, which the technology knows but carries no wire
/^FILLS /,/^END FILLS/s/^- LAYER [A-Za-z0-9]* /- LAYER GatPoly /
