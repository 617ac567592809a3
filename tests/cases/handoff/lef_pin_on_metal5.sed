# vid_de's bond pad moved down to Metal5
/^  PIN vid_de$/,/^  END vid_de$/s/LAYER TopMetal2 ;/LAYER Metal5 ;/
