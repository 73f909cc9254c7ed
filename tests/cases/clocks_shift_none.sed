# clock command lost in an edit
/^create_clock /d
