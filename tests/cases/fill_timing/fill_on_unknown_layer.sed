# Every fill shape on a layer that the technology does not have
/^FILLS /,/^END FILLS/s/^- LAYER [A-Za-z0-9]* /- LAYER Metal9 /
